  task automatic test_ring();
    fail("test ring not written");
  endtask
