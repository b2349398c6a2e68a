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
  clock enable of a carrier left on through a core reset changes no port,
  since the carrier's outputs are closed while it is OFF; only power shows it.

The throughput figure is 64.0 Gb/s over cycles 2936 to 5295 of the workload,
and every block left 13 cycles after it entered.
