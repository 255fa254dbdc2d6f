  task automatic test_sequencer();
    fail("test sequencer not written");
  endtask
