  task automatic test_latency();
    fail("test latency not written");
  endtask
