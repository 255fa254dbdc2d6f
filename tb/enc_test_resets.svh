  task automatic test_resets();
    fail("test resets not written");
  endtask
