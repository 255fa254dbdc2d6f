  task automatic test_snapshot();
    fail("test snapshot not written");
  endtask
