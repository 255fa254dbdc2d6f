  task automatic test_frames();
    fail("test frames not written");
  endtask
