r14: the ECO trials' remaining checks, on the release 1.1 layouts
=================================================================

Run r12 tried the metal-only ECO stage twice and ran the checks that a
metal change can move, but not ``structure``, ``crossings``, ``gatesim``,
``power`` and ``ir``, so neither changed netlist was simulated. This run
took the same two trial results and ran those five with ``corners`` and
``exceptions``, each trial in one sign-off run with ``--only`` and its own
``--out``, at six cores:

::

  signoff run signoff/mceq_top_eco_revision.toml \
    --only structure,crossings,gatesim,power,ir,corners,exceptions -D build=FOLDER --out ...
  signoff run signoff/mceq_carrier_eco_inverters.toml \
    --only structure,crossings,gatesim,power,ir,corners,exceptions -D build=FOLDER --out ...

The top trial ran from the patched copy of the sources, as ``make
eco-trials`` runs it, so its bench and vectors expect REVISION = 0x0101.
Both start layouts are byte for byte those of release 1.1 (SHA-256 of the
start DEFs ``0666882e...`` for the top and ``76acddb4...`` for the
partition, run r13), so the trials also stand on the released databases.
r12's doubt whether a rebuilt partition keeps cluster 01 in place is
settled: the release run rebuilt it with the same flow and got the same
layout.

======================  ===================================  ===================================
check                   (a) top, metal revision bit 0        (b) partition, two spare inverters
======================  ===================================  ===================================
structure               PASS, 6 of 6                         PASS, 7 of 7 (9 listed unread inputs)
crossings               PASS, 7 of 7                         PASS, 2 of 2
corners                 PASS, 11 of 11                       PASS, 11 of 11
gatesim                 PASS, 22 of 22                       PASS, 22 of 22
power                   PASS, 5.57 mW (top cells only)       PASS, 33.36 mW
ir                      PASS, 0.87%                          PASS, 0.35%
exceptions              PASS, 3 of 3                         PASS, 3 of 3
time                    2 min 52 s                           9 min 29 s
======================  ===================================  ===================================

``gatesim`` ran each trial's bench on its synthesised and its final
netlist from three random starts and from all ones, so the top's changed
netlist now reads REVISION = 0x0101 in simulation as well as by proof, and
the partition's netlist with the inverter pair passes the unchanged bench.

The top trial's power counts the top's own cells only: without
``levels`` in the run, the partitions enter with what their Liberty
states, as the sign-off's note says. A whole run of the top counts each
partition at its own run's power (139.0 mW in all, run r13). The IR drop
of 0.87% against the release's 0.88% is therefore not a like-for-like
comparison.

``make eco-trials`` now runs these checks with the rest, so that a later
replay covers them in its one sign-off run a trial. That full list has not
been run in one piece: r12 ran the first part, and this run the second.

Still not run on the trials: ``coverage``, ``mutants``, ``design`` and
``size``, which read the RTL and the synthesised netlist that a metal
change leaves alone (the top's patched RTL differs from the release's by
one constant), and ``levels``.
