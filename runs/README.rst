Runs
====

Every run that decided something has a record here. Slacks are in ps at SS
unless a record says otherwise; a dash is a figure that the run did not reach.
``signoff.csv`` holds the figures of the recorded sign-off runs, which the
sign-off's ``record`` check compares against.

=====  ===========================  ========  ==============  ======  ======  ======  ========  =====  ===================
run    what                         commit    stage reached   WNS     TNS     hold    overflow  DRC    area (um2)
=====  ===========================  ========  ==============  ======  ======  ======  ========  =====  ===================
r01    CANCEL_TAPS 2 to 5           b3d987e   synthesis       -46     -       -       -         -      7,440 (K = 2)
r02    first placement, both        4c37a30   detailed place  +17     0       +11     -         -      7,768 partition,
       levels                                                                                          57,791 top
r03    bench and mutants            8197cc7   RTL             -       -       -       -         -      -
r04    partition routed, sign-off   a0a2c77   GDS, sign-off   +26.7   0       +5.7    0         0      14,090 die
r05    top routed, sign-off         b213021   GDS, sign-off   +93.2   0       +3.4    0         0      67,379 die
r07    top hold, partition outline  6c9a9aa   GDS, sign-off   +30.7   0       +6.8    0         0      13,997 partition
       from defined utilization                                +99.9           +5.5                     67,220 top
r08    hand-off views, SDC read-    2cf00a2   hand-off        +26.7   0       +5.7    -         -      -
       back, make handoff                                      +93.2           +3.4
r09    make signoff, closure        136316b   GDS, sign-off   +28.6   0       +5.5    0         0      13,997 partition,
       changes (flat figures)                                                                          67,220 top
r10    release 1.0: make signoff    ebef1b4   GDS, sign-off,  +28.6   0       +5.5    0         0      13,997 partition,
       and --release                          release                                                  67,220 top
r11    spares and REVISION, 1.1     6e49574   GDS; partition  +28.1   0       +6.1    0         0      14,018 partition,
       layout (flow figures at                sign-off        +58.8           +7.4                     67,315 top
       the top)
r12    ECO stage, two trials on     0fa1ae7   metal ECO,      +64.1   0       +7.4    0         0      unchanged
       the r11 layout                         --only checks   +28.1           +6.1
r13    release 1.1: make signoff    b79c66c   GDS, sign-off,  +25.1   0       +6.3    0         0      14,018 partition,
       and --release                          release                                                  67,315 top
r14    ECO trials, the checks       51a2b22   metal ECO,      -       -       -       -         -      unchanged
       that r12 left out                      --only checks
r15    power breakdown of release   dbd330a   r13's           -       -       -       -         -      unchanged
       1.1 (116.0 mW)                         databases
r16    power recovery, four         5576d6e   GDS, partition  +27.1   0       +5.8    0         0      14,018 partition
       attempts on the partition              level figures
r17    release 1.2: make signoff    b76fbd9   GDS, sign-off,  +27.1   0       +5.8    0         0      14,018 partition,
       and --release                          release                                                  67,315 top
r18    ECO trials on the 1.2        b76fbd9   metal ECO,      +27.1   0       +5.8    0         0      unchanged
       layouts, whole sign-off                whole runs
r19    release 1.2 timed flat at    55040b1   r17's           -72.9   -95589  +5.8    -         -      unchanged
       0.9 ns, endpoints grouped              databases
r20    speed grade 2, first full    6d07abe   GDS, level      +11.7   0       +5.1    0         0      14,370 partition,
       pass (flat on first top)               sign-off                                                 68,112 top
r21    make signoff, both grades,   6d07abe   GDS, sign-off   -4.8    -8.4    +5.1    0         0      14,370 partition,
       fresh clone (grade's flat)                                                                      68,112 top
r22    grade's power against 1.2    6d07abe   r21's           -       -       -       -         -      unchanged
       scaled to 0.9 ns                       databases
r23    grade closure: top tree,     1614682   GDS, sign-off   +18.3   0       +6.0    0         0      14,370 partition,
       early branches, pin                                                                             68,112 top
       buffers, scan chain ends
r24    ECO trials on the grade,     34a1309+  metal ECO,      +18.3   0       +6.0    0         0      unchanged
       whole sign-off, levels                 whole runs
r25    hand-off of both grades,     34a1309   hand-off        +27.1   0       +5.8    -         -      unchanged
       chain inputs' view gap                                  +18.3           +6.0
r26    release 2.0, fresh clone,    34a1309   GDS, sign-off,  +27.1   0       +5.8    0         0      14,018 / 67,316,
       both grades, --release                 release         +18.3           +6.0                     14,370 / 68,112
r27    product wrap fix as a        4afc55c-  functional      +25.9   0       +5.8    0         0      unchanged
       functional ECO, both grades  35de291   ECO, sign-off   +5.7            +6.0
r28    release 2.1, fresh clone,    0368ae5   GDS, sign-off,  +25.9   0       +5.8    0         0      unchanged
       both grades, --release                 release         +5.7            +6.0
r29    release 2.1 again on the     9a67e00   GDS, sign-off,  +25.9   0       +5.8    0         0      unchanged
       fixed settings; CI failed              release         +5.7            +6.0
       lock there
r30    outline W, first full pass,  7020c51   GDS, sign-off   +12.5   0       +6.7    0         0      13,771 partition,
       top's slew and IR missed                                                                        67,614 top
r31    release 2.1.1, fresh clone,  7020c51   GDS, sign-off,  +25.9   0       +5.8    0         0      unchanged
       both grades, --release                 release         +5.7            +6.0
r32    outline W at its freeze,     4a4d614   GDS, sign-off   +12.5   0       +6.7    0         0      13,771 partition,
       both levels SIGNOFF PASS                                                                        67,614 top
r33    make signoff, fresh clone,   a3f4b00   GDS, sign-off   +25.9   0       +5.8    0         0      unchanged
       listed power miss, exit 0                              +5.7            +6.0
=====  ===========================  ========  ==============  ======  ======  ======  ========  =====  ===================
