r28: nine SAs of one association bank, the rates testbench's rows as samples
============================================================================

The rates testbench (``tests/unit/rates/run.sh``), run at commit 59c0195
(whose RTL is that of ca2501a) with programs other than those of ``make
rates``. Each program is one simulation from reset; a program's
phases follow each other without a drain unless ``drain`` is named, and the
SAs of every phase up to the next drain are installed before its traffic
starts. The rate is checks per 1,000 cycles over the 6,000 cycles after the
first 3,000 of the phase, as the specification's table takes it (the
testbench truncates to a whole number). Every run ended BENCH PASS: no
wrong verdict, no watchdog, every figure present.

Commands, with ``P`` the program list and ``PE`` 12 or 20::

    PROGRAMS="$P" BUILD_DIR=build/unit/rates tests/unit/rates/run.sh PE

Descriptors of the twelve SAs before the nine
---------------------------------------------

Programs ``twelve:N,case3`` for N from 36 to 720 in steps of 36 (the
testbench sends the twelve in blocks of 36). ``make rates`` runs N = 360,
the specification's row "SA k at 3000 + 11k, right after 360 descriptors of
twelve other SAs".

==========  =========================================================
PE          case3 checks per 1,000 cycles
==========  =========================================================
12          333 at N = 36 to 216, 324, 432, 540 to 648, 720;
            351 at N = 252, 288, 360, 396, 468, 684; 352 at N = 504
20          333 at every N but 72; 367 at N = 72
==========  =========================================================

Other traffic before, PENDING_ENTRIES 12 and 20
-----------------------------------------------

======================================  ==========================================  ===============================
program                                 PE 12                                       PE 20
======================================  ==========================================  ===============================
``case3``                               case3 375                                   case3 387
``drain,case3``                         case3 375                                   case3 387
``case3,case4``                         case3 289, case4 416                        case3 290, case4 364
``case2,case4``                         case2 289, case4 416                        case2 290, case4 364
``case3,case1``                         case3 289, case1 439                        case3 290, case1 514
``case3,case5``                         case3 289, case5 439                        case3 290, case5 514
``case3,twelve:36``                     case3 289                                   case3 290
``case2,case3``                         case2 289, case3 351                        case2 290, case3 333
``case3,case4,case1``                   case3 289, case4 416, case1 450             case3 290, case4 364, case1 485
``case4,case3``                         case4 428, case3 414                        case4 428, case3 433
``case1,case3``                         case1 439, case3 416                        case1 405, case3 462
``case5,case2``                         case5 439, case2 416                        case5 405, case2 462
``twelve:36,case2,case4``               case2 333, case4 416                        case2 333, case4 364
``case5,case4``                         case5 439, case4 444                        not run
``twelve:360,case4``                    case4 416                                   not run
``twelve:432,case4``                    case4 419                                   not run
``case1,case2,case4``                   case1 439, case2 416, case4 562             not run
``case5,twelve:360,case1,case2,case4``  case5 439, case1 522, case2 579, case4 450  not run
======================================  ==========================================  ===============================

``case2`` and ``case3`` are the same workload (SA k at 3000 + 11k). From a
fresh start with only their own nine SAs installed they give 375 at
PENDING_ENTRIES 12 and 387 at 20; with nine or twelve further SAs installed
before the traffic starts, 289 and 290. The further installs start the
traffic later; which state of the design that change moves was not
examined.

Reading
-------

The rate of the nine SAs depends on their sequence numbers, on what the
merge buffer holds when they start and on the cycle at which they start,
so the rows of the specification's table are samples of one input each,
not bounds. The lowest rate seen in these runs is 289 checks per 1,000
cycles at PENDING_ENTRIES 12 and 290 at 20. No requirement sets a rate
for this workload, and no wrong verdict was seen. The bench case
``merge_commits_to_come`` (395 at 12, failing below 296) measures its own
input only.

Not run: a search for the lowest rate over start cycles or orders; the
inputs of this table at other PENDING_ENTRIES.
