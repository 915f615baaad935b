mutants-3 to mutants-5: mutants at every level
==============================================

With the Yosys reading fixed (``mutants-1``), the mutant check ran at every
level (``signoff run ... --only mutants``). Each level draws 30 mutants over
all its modules and 20 more in control logic and runs the top-level bench on
each.

============  =======  ==================  ==================  ======
run           commit   all (bar 85%)       control (bar 70%)   time
============  =======  ==================  ==================  ======
mutants-3     37c6bf7  25 of 30 (83.3%)    passed              15 min
mutants-4     29ebc9d  zsr_lane: passed    passed              7 min
mutants-4     29ebc9d  zsr_stream: passed  passed              8 min
mutants-5     29ebc9d  zsr_top: 26 of 30   passed              16 min
============  =======  ==================  ==================  ======

``mutants-3`` failed on the top with five survivors in the 30. One of them
inverted bit 5 of slot 20's counter update, and no run had taken any counter
but one past 31. The ``apb`` run now takes every slot counter through bit 5
and back to zero, and ``mutants-5`` caught that mutant.

The survivors left, each a weakness of the testbench:

* ``zsr_save_sender``: bit 1 of ``sorted_block`` of the second block in send
  order inverted in lane 1,
* ``zsr_distrib_lane``: the full condition of lane 0's distributor queue,
  which needs long tile-buffer write stalls in lane 0 during a reload,
* ``zsr_stream``: the fourth reload place, which the sequencer's limit of
  three reloads a lane never fills,
* ``zsr_event_counter``: the reset of SAVES_DONE's carry look-ahead flags,
  which shows only after 255 saves,
* ``zsr_stream_reload``: bit 2 of the distributor pointer stuck at 1
  (control),
* in the lane: a reset value of ``headers_ahead``, the reload FIFO's room
  test, a ``next_ptr`` select and a reset of ``block_written``,
* in the stream unit: the save place count, a header place write enable, the
  last-header compare of lane 2's distributor and a descriptor count test.

The proofs that would replace an unobservable mutant did not end within
their time at the top level, so these stay survivors.
