Corvina-MCEQ release 1.0
========================

Release 1.0 is the first hand-off of Corvina-MCEQ to chip integration: the
four-subcarrier joint equalizer in ASAP7 at 1.0 GHz, one hard macro
``mceq_top`` of 227.988 x 294.840 um with four mirrored copies of the
hardened partition ``mceq_carrier`` (108.000 x 129.600 um, two
``fakeram_256x64`` each). Both levels are signed off: ``make signoff`` and
``signoff run --release`` gave SIGNOFF PASS for ``mceq_carrier`` and
``mceq_top``, and every one of the project's own sign-off scripts passed, on
a fresh clone of the release commit (run r10). The figures of that run are
in the README's target table.

What 1.0 contains
-----------------

* The RTL of both levels (``rtl/``), frozen since the outlines were first
  derived, with ``CANCEL_TAPS`` at 2.
* The specification, interface, design review and integration notes
  (``doc/``), the reference model (``model/``) and the self-checking bench
  with eleven runs, its bound checks and the linked-instance test (``tb/``,
  ``tests/``).
* The constraints of both levels by mode (``constraints/``), the flow of
  both levels from synthesis to GDS (``flow/``, ``tools/``), the sign-off
  configuration with the specification's locked limits (``signoff/``) and
  the project's own sign-off scripts (``scripts/``).
* The run records (``runs/``), among them the insertion table and the flat
  timing excerpt of the release run.

Rebuilding it
-------------

From a clone of the release commit, with the installed tools that
``tools/README.rst`` lists and the machine's ``signoff`` command:

.. code-block:: sh

   make signoff RUN=r10     # both levels to GDS, their sign-off, the own scripts
   make handoff             # the hand-off set into build/handoff/

``make signoff`` rebuilds every database from the committed files and fails
at the end if any step failed. ``make handoff`` builds only missing views,
parasitics and constraints, checks them, and refuses to run on a level that
is older than its sources.

The hand-off set
----------------

=====================================  =============================================
item                                   file in ``build/handoff/``
=====================================  =============================================
GDS of each level                      ``LEVEL/LEVEL.gds``
LEF abstract                           ``LEVEL/LEVEL.lef``
Liberty, slow, typical and fast        ``LEVEL/LEVEL_slow.lib`` and so on
netlist                                ``LEVEL/LEVEL.v``
SPEF per corner                        ``LEVEL/LEVEL_slow.spef`` and so on
SDC per mode and corner                ``LEVEL/LEVEL_func_slow.sdc`` and so on
insertion table                        ``insertion_table.rst``
flat timing excerpt                    ``flat_timing_excerpt.rst``
manifest                               ``manifest.tsv`` (size, SHA-256, commit)
=====================================  =============================================

Known limits
------------

* The partition holds about 42,000 cells (41,820 logic cells after
  synthesis, 45,900 routed) against the 30,000 that the requirements
  estimate, at the smallest number of canceller taps that the architects
  accept (run r01). Its outline is therefore 108.0 x 129.6 um rather than the
  plan's 100 x 120 um.
* Every figure that rests on the SRAM is an estimate: the kit's
  ``fakeram_256x64`` has a typical view only and no layout. Its timing at
  the slow and fast corners is derated by the cells' delay ratios, its power
  comes from that view (11.0 mW of the partition's 33.6 mW), and the IR drop
  counts 3 mW an SRAM.
* The sign-off's DRC runs on a sample of windows, and its LVS traces metal
  to the cells' pins without device extraction.
* The IR drop (0.37% in a partition, 0.86% at the top) treats every M9 strap
  of the top as a source, not the DSP's bumps.
* Three of the sign-off's mutant survivors break rules inside the block that
  no top port shows. The bench's bound checks catch all three, but the
  sign-off's bench may not hold them, so it still counts them as survivors.
  A fourth changes no defined value (*Reference model and bench vectors*, Mutants
  that no port shows).
* The top's slow Liberty is up to 6.5 ps off the flat timing at two of the
  19 chain inputs (run r10).
* Idle power comes from zero-delay activity, so glitch power is not counted.
