Run r27: the product wrap fix as a functional ECO
=================================================

Both grades' partitions took the product wrap fix (``eco/carrier_product_wrap``)
on their release 2.0 routed databases, and the tops their metal revision, in
the release's sources under ``build/release_2_1``. This run developed the
stage and judged its layouts whole in the sign-off with ``--record``, on
commits 4afc55c to 35de291 with the changes named below. Its layouts were
built again for run r28, whose figures the documents give.

The unit
--------

The fixed RTL adds ``mceq_butterfly_corner``: eight flags beside the
product registers, set when a tap and its input lane are both at the corner,
and a correction of bits 13:12 of the imaginary y. The unit reads the sign of
the 21-bit sum that the 2.0 adder already gives to the sum registers' D pins,
so the adder stays as it was built. The sum registers had 68.6 ps of setup at
SS on the grade (88.4 ps on lane 1) and 92 to 160 ps on the 1.0 GHz grade.

Three attempts on the grade's timing, all at the sum registers:

==========================================================  ==========  ===========================
attempt                                                     SS setup    what limited it
==========================================================  ==========  ===========================
the unit reads bits 13:12, synthesized with no port timing  -135.0 ps   an FA with a 146 ps slew
                                                                        at the register
the same, port delays from the level's timing (80% / 10%)   -16.5 ps    MAJ and XOR after the
                                                                        adder's last carry, which
                                                                        now drove three loads
the unit reads the sum's sign, at 86% / 8%, with setup      -1.6 ps     an inverter and AO32 on
repair on the new cells only                                            the sign
the correction written as ``{c1 ^ (s & !c0), s ^ c0}``,     +2.6 ps     (met)
at 90% / 8%
==========================================================  ==========  ===========================

The last form left the sign one AND and one XOR, and it is the RTL of the
release. The flow's own timing then met, but the sign-off gave the grade's
partition -0.8 ps on the port budget path from ``nlo_valid`` into the
canceller's first stage gate, which release 2.0 met by +0.4 ps. The path is
not touched by the ECO: the mean register clock arrival that the port budgets
count from moved from 186.6 to 188.0 ps, since the product registers' clock
wires, routed again, came 0.6 ps later on average and the rest about 0.1 ps.
That gate in SLVT (``[[resize]]`` in the change list, the grade only) took it
to +4.3 ps.

What the sign-off found
-----------------------

* ``parasitics``, ``power`` and ``ir`` failed on the first whole run: the
  new registers were written with plain hierarchy characters in their names,
  and the extraction and power runs took them as hierarchy and lost their
  pins. The new cells now keep escaped flat names, as synthesis writes them.
* ``frozen`` needed the exceptions that the configurations list: the eight
  new registers (``clock_tree``), the eight sum registers and the eight chain
  flops that now follow a new register (``logic``), and on the grade the one
  gate in SLVT (``clock_tree``). Fill, new cells, moves and removals passed
  with no exception.
* ``equiv`` on the grade left 183 canceller registers undecided against a new
  whole synthesis of the fixed RTL, which came out 1,500 cells smaller than
  2.0's. Against 2.0's synthesis with the unit added (``eco_patch.py
  netlist``), it proved in 37 s.
* The power breakdown could not place the ECO's gates in a unit, since their
  names carried no instance. They are now named under ``u_butterfly/u_corner``.
* ``record``: the 1.0 GHz top's own setup moved from +98.8 to +76.2 ps. Its
  worst path, bridge address to read data, now runs through bit 0 of
  ``REVISION``, which the metal revision ties high, where a tie low had cut
  it. The tops' slack figures were recorded again.

Figures of this run
-------------------

================================  ===============  ===============
figure                            1.0 GHz grade    speed grade 2
================================  ===============  ===============
partition verdict                 PASS             FAIL (equiv)
top verdict                       PASS             FAIL (levels)
partition setup / hold, ps        +29.6 / +5.7     +4.3 / +5.5
flat setup at SS, func, ps        +25.9            +5.7
flat hold at SS / FF, ps          +19.4 / +5.8     +10.1 / +6.0
mutants, all / control            96.7% / 95%      96.7% / 95%
new cells, moved, removed         96, 0, 0         96, 0, 0 (1 resized)
nets routed again                 286              293
own scripts failed                power breakdown  power breakdown
                                  (target, units)  (units),
                                                   final equivalence
================================  ===============  ===============

The grade's final equivalence of the project's own (the partition's routed
netlist against the fixed RTL) ended undecided after its 600 s budget, with
the hints of the fixed RTL's synthesis and with release 2.0's. Run r28 has
its result with the hints that it takes now. Not run here: the hand-off and
the release bars.
