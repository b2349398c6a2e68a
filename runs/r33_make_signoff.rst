Run r33: make signoff from a fresh clone, with the listed power miss
====================================================================

A fresh clone of commit a3f4b00 ran ``make signoff`` at the default eight
threads, as a clean checkout runs it, with no other option: 90 minutes,
exit status 0. ``.ci/run`` passed on a second fresh clone of the same
commit (40 of 40 steps, 48 minutes at six threads beside the run). The
commits 03b3c53 to a3f4b00 change how the summary counts the 1.0 GHz
grade's power miss, what make echoes, the run's commit outside a git work
tree and the name of the scan shift figure; none changes how a level is
built or what a step checks. Those between 7020c51 (run r31) and them are
outline W's work, documents and the shared procedures of bee8014, which the
README lists. A first run on 542339d, before a3f4b00, gave the same
summaries and the same files below.

Summaries
---------

Both levels of each grade: SIGNOFF PASS (``mceq_carrier`` and
``mceq_carrier_sg2`` 30 passed, ``mceq_top`` and ``mceq_top_sg2`` 31
passed; not applicable: ``lock`` in the release's sources, ``antenna``,
``rebuilt``, and ``levels`` at the partitions, as in run r31). Both final
equivalences: EQUIVALENT. ``release-unit-checks``: the grade's DFE proof
EQUIVALENT, four ``BENCH PASS`` and ``PASS compare_cases``.

The 1.0 GHz grade, from the release's ``build/reports/signoff_summary.txt``::

  MISS  power_breakdown: exit 1, see build/reports/power_breakdown.log
        listed miss: full-load standard-cell power, power_breakdown_full_mw 110.395,
        accepted up to 110.4: release 1.2's power recovery stopped at 110.3 mW (run r17), ...
        FIGURE power_breakdown_full_mw 110.395
        ...
        FAIL  full-load standard-cell power: 110.395 mW, target 104.4 mW
  ...
  signoff: 24 passed, 1 listed miss, 0 failed

Speed grade 2::

  PASS  power_breakdown
        FIGURE power_breakdown_full_mw 128.910
  PASS  power_compare
        FIGURE power_compare_difference_mw 6.294
  ...
  signoff: 24 passed, 0 listed misses, 0 failed

The power check and its 104.4 mW target are unchanged: the step still ends
``FAIL power_breakdown`` on the 1.0 GHz grade and prints that line during the
run, and the summary counts it as the miss that ``scripts/listed_misses.toml``
lists. Searched for ``fail``, ``error`` and ``fatal`` (any case), the whole
output of ``make signoff`` holds those four lines and nothing else: the
step's result, the failed check in the summary and the two count lines.

Figures and layouts
-------------------

The run's insertion tables, flat timing excerpts and spare cluster tables of
both grades equal run r31's (``r31_*``) but for the line that names the run
and commit, so every figure of releases 2.1 and 2.1.1 stands. Both runs'
final DEF, GDS and netlist of release 2.0's four levels and release 2.1's
four levels are equal (SHA-256, written by ``sha256sum`` in the build
folder; ``release_2_1/src/build/`` holds release 2.1's levels)::

  c5904807619f51d8b5b07803cbbbf1dc5e6a87219e42fff58dc09ea896a92611  mceq_carrier/final.def
  c220029cb104425afebadcadf9a57020811af180fa5ce7c659ebfd76d1c4dfa1  mceq_carrier/final.gds
  116dab9debb6e2916bd5a8f6d113703ce7285b0c0a3fca8cda266a1266efc60a  mceq_carrier/final.v
  e0abfae3b69f89041eb1d4b3e7e11dd0ad8fd7c1069bd5f88dfae7849180099e  mceq_top/final.def
  6b8a19e595b42e92454b46a97079478deb7558f8a660b2e497c928d731755cf0  mceq_top/final.gds
  bbf1daa3a34e82c131b46306bfec5c3f7ba42542ad0cb4f557b027b055693e76  mceq_top/final.v
  d5970a772bc6f964f4ca9477863ce95557241f8e916ef9fa6e5578504325a5a9  mceq_carrier_sg2/final.def
  582d851153081a76c0071866b46bfe4ca6938af55d2414aa06db60553f13ec16  mceq_carrier_sg2/final.gds
  e107333486d74a919bd542e7719675fea07ba14288d0af998e6a05c34a3d6861  mceq_carrier_sg2/final.v
  945727d13bf4d3bf4202249610d706d89ddc1c771b070204567f0d871f1322ae  mceq_top_sg2/final.def
  6108584ad1710f7b09b83193ec6b1476cbce5f841a3ec6619c19bada3fbe32ce  mceq_top_sg2/final.gds
  62b612997ca46309698db798f68a0883d3ab42462c4601a92258957569ba4fd4  mceq_top_sg2/final.v
  dadb1e8cdecf799680bcd98c88ec4a0a073ef21b445b328222bea230b5bd0ab9  release_2_1/src/build/mceq_carrier/final.def
  6c4e423fb4c5a5b60a667f401958ce53e390b426f2fd214293be5a95e24fd7e6  release_2_1/src/build/mceq_carrier/final.gds
  bd7d263ee5ed2a90cf3a3db507c1e2d3109c6a9bf8bd12128b7cd0d4a49c6cc1  release_2_1/src/build/mceq_carrier/final.v
  acb54aada855e897b978be6cbd78f00fb42e336340495efdd41cdac82aec91ca  release_2_1/src/build/mceq_top/final.def
  a6fd61290fd2d7f7da112d3406a04eebf13f7f13f5df3f80b6ca078c4e7d5da2  release_2_1/src/build/mceq_top/final.gds
  db06e474c0fa44f0db794e5ea3dbd4b687f0f7fcb422862eff0820ca781d6251  release_2_1/src/build/mceq_top/final.v
  2dc288e9b1d70f951fe1a84b399dddc39f7c9ee1cb19753fdf38f5fdaa36812b  release_2_1/src/build/mceq_carrier_sg2/final.def
  89b6d6727800e2e3cdce4134b1a9111312a52107ddc3ebf30fea370b0a4040b1  release_2_1/src/build/mceq_carrier_sg2/final.gds
  7237f504695e3ce6db4e9424eff8b33ab2b9cff742e7fa3e46f0c8c96a97d1fa  release_2_1/src/build/mceq_carrier_sg2/final.v
  0bc7bbd8d388e096164531d0f82968f178060feb65cd1c9af419d8f58d6daf52  release_2_1/src/build/mceq_top_sg2/final.def
  aef5b5bb57a48aef500140a871678b2d347ca4505e8ff54d74f2f50f4b21acde  release_2_1/src/build/mceq_top_sg2/final.gds
  f56d7fd785ea80c7b9b5bd0c9e84156b7900df7b622f74c8aca8f3b230b3592f  release_2_1/src/build/mceq_top_sg2/final.v

The picture is release 2.1's 1.0 GHz top as this run routed it
(``r33_top_routed.png``).
