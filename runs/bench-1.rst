Testbench: build time and the handoff queue depth
=================================================

Build time
----------

The first version of the testbench called its bus tasks from many places.
Verilator inlines every task at every call into the initial block's
coroutine, which gave one 68 MB C++ file (827,000 lines). It had not
compiled after 65 minutes with the default `-Os`. The sign-off tool builds
with `--output-split-cfuncs 1000` and `-O1` and finished in about three
minutes, and the testbench was restructured so that each run, the bus
sequence and the capture matching are called from one place each. It now
builds in about 1.5 minutes.

Handoff queue depth
-------------------

The `resets` run fills the handoff queue with four detections and then
expects a word to wait in every channel (HANDOFF_STATUS 0xF). The design
showed 0xE:

::

  BENCH FAIL HANDOFF_STATUS with four words waiting: got 000000000000000e,
  expected 000000000000000f (at 2240.584 us)

The queue held five words, four in the asynchronous FIFO and a fifth in the
port register, because the read pointer moved when a word entered the port
register. The interface specifies four. The read pointer now moves only
when tracking takes the word, and a fetch pointer feeds the port register,
so the port register is one of the four entries.

========== ======================== ========================
run        before                   after
========== ======================== ========================
registers  fail (stop sets IRQ, old  pass
           case files)
capture    fail (case files for 32  pass
           delays)
workload   pass                     pass (33,474 cycles)
clock      pass                     pass
switch
noise      not present              pass
resets     fail (five-word queue)   pass
========== ======================== ========================

Several early misses were in the testbench or the case files: the cases had
been generated for 32 delays, and the expected interrupt after a sweep stop
predated the interface's rule that a stop sets sweep_done.
