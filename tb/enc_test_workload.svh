  task automatic test_workload();
    fail("test workload not written");
  endtask
