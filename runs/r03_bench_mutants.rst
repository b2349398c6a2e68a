r03: bench, coverage and mutants in sign-off
============================================

``signoff run signoff/mceq_top.toml --only lock,design,bench,mutants,coverage``
on commit 8197cc7 (CANCEL_TAPS = 2, vectors regenerated for it).

The first mutants run caught 0 of 30. Every mutant run ended at time zero with
``BENCH PASS``: with a start state of ones the verdict block read ``done`` as
set before the player had cleared it. The bench now waits one nanosecond
before it looks, and the same run caught 28 of 30.

::

  PASS  bench        14 of 14 items passed, 19 s
  PASS  mutants      2 of 2 items passed, 271 s
        all: 93.333 % (at least 85), 28 of 30 caught
        control: 95 % (at least 70), 19 of 20 caught
  PASS  coverage     3 of 3 items passed, 31 s

=============  ===========  ==========
check          before       after
=============  ===========  ==========
mutants, all   0 of 30      28 of 30
control        0 of 20      19 of 20
=============  ===========  ==========

The three survivors, which need better tests:

* ``mceq_carrier_regs`` STATUS decode stuck at 1 in carrier 1: no run reads a
  register of carrier 1 whose address differs from STATUS in a way the read
  data shows.
* ``mceq_cfg_bridge`` ``ring_rst`` stuck at 0 on ``error_pending_q``: no run
  resets the ring while an error answer is pending in the bridge.
* ``mceq_carrier_ctrl`` ``rst`` stuck at 0 on carrier 3's ``clock_on_q``: the
  clock enable of a carrier left on through a core reset changes only
  ``adje_dec_out`` data while its valid is low, which the interface leaves
  undefined, and power.

The throughput figure is 64.0 Gb/s over cycles 2936 to 5295 of the workload,
and every block left 13 cycles after it entered.

After better tests
------------------

The survivors of both levels got new stimulus in the reference model's runs,
and the vectors were regenerated. ``--only bench,mutants`` was then repeated at
the top and at the partition on the same RTL, so the draw gave the same mutant
numbers. Three survivors are now caught:

* carrier 1's STATUS decode stuck at 1 (top, 1) fails ``reset_ring``, which now
  reads ``STEP``, ``CTRL``, ``INFO`` and an unmapped address of every carrier
  while it adapts
* the lost configuration write to tap 8 (partition, 22) fails ``carrier_ctrl``,
  where carrier 0's canceller taps are written in the gaps and tap 8 is read
  back
* ``STEP`` written by any request (partition, 108) fails ``reset_ring``, where
  every carrier's ``STEP`` is read twice.

The other four cannot change a port value that the interface specification
defines, and *Reference model and bench vectors* (Mutants that no port shows)
gives the reason for each. ``reset_sweep`` now makes the request that sets off
the bridge's survivor, a read in the first cycle of a ring reset while the core
is down, and that survivor is still not caught.

::

  mceq_top
  PASS  mutants      2 of 2 items passed, 1077 s
        note: survivor 7 (all): rtl/mceq_cfg_bridge.sv:132: u_cfg_bridge.ring_rst stuck at 0 as the condition of 'error_pending_q <= 1'b0;', ...
        note: survivor 106 (control): rtl/mceq_carrier_ctrl.sv:70: u_carrier_ctrl.rst stuck at 0 in 'if (rst) begin', ...
  mceq_carrier
  PASS  mutants      2 of 2 items passed, 412 s
        note: survivor 11 (all): rtl/mceq_carrier_regs.sv:133: '!rst && request && !request_write' stuck at 1 as the condition of ...
        note: survivor 99 (control): rtl/mceq_carrier_regs.sv:126: bit 0 of a constant inverted in 'cfg_ack <= 1'b0;', ...

==================  ==========  ==========
mutants caught      before      after
==================  ==========  ==========
top, all            28 of 30    29 of 30
top, control        19 of 20    19 of 20
partition, all      28 of 30    29 of 30
partition, control  18 of 20    19 of 20
==================  ==========  ==========

A run of the bench alone (``--only bench``) passes on the RTL. Its ten runs
simulate in 1.4 s together, and the whole check took 37 s with its build. That
run and the mutant runs above were pinned to three cores. The new packets use
ring time that the runs left idle, so no run grew, and the existing packets of
each run keep their cycles and results. Not every tap of every carrier is
written and read back, because one packet takes 8 of a run's 400 ring cycles.
Carrier 0's canceller taps are written once each, and carriers 1 to 3 keep the
few tap writes that the runs had before.
