Stage margins from the release run's drift
==========================================

The specification asks for setup and hold margins at placement, after the
clock tree and after global route, set from the measured slack drift, and
that no endpoint that met its stage margin fails at the end. Release-6 met the
second half with margins that came from single incidents (0.0 ns of setup at
placement and at the partition's global route), and its drift had last been
measured on route-2.

Drift of release-6 (drift-1)
----------------------------

The build folders of release-6 were not kept, so commit c4d14b6 was built again
with 8 threads (run drift-1). The partition's LEF and three Liberty views came
out byte for byte equal to release-6's (SHA-256 9ad542182c0e1076...,
82d34de251ccf643..., b12a613acbc3fb44..., 0bb0ac612c8c224c...), so drift-1 is
release-6's layout. ``scripts/stage_margins.py --margins`` compared each
stage's endpoint slacks with the extracted record at the slow (setup) and fast
(hold) corner. The record is the more pessimistic reading of the two: on
release-6 sign-off gave +0.400 and +0.629 ns of setup and +0.105 and +0.057 ns
of hold, the record +0.329, +0.586, +0.074 and +0.025 ns, so a margin that
covers the drift to the record covers the drift to sign-off.

.. code-block:: text

   Level     Stage         Slack  In use  Drift 0.1%  Drift minimum  From drift  Needed
   ic_regen  placement     setup  0.00    1.65        2.11           1.15        0.00
   ic_regen  placement     hold   0.00    0.28        0.37           0.18        0.00
   ic_regen  clock tree    setup  0.10    0.83        1.06           0.68        0.00
   ic_regen  clock tree    hold   0.05    0.15        0.20           0.06        0.00
   ic_regen  global route  setup  0.00    0.46        0.65           0.38        0.00
   ic_regen  global route  hold   0.10    0.06        0.10           0.08        0.00
   ic_top    placement     setup  0.00    1.74        2.39           1.24        0.00
   ic_top    placement     hold   0.00    1.18        1.24           1.13        0.00
   ic_top    clock tree    setup  0.10    1.10        1.61           0.85        0.00
   ic_top    clock tree    hold   0.05    0.29        0.39           0.18        0.00
   ic_top    global route  setup  0.30    0.55        0.73           0.37        0.00
   ic_top    global route  hold   0.12    0.11        0.16           0.16        0.00

No endpoint failed at the end, so the margin needed on this run is 0.00 ns
everywhere. The tails lie at endpoints with slack to spare. In the partition
the 30 worst clock-tree hold losses (0.146 to 0.200 ns) are at endpoints with
0.38 to 0.65 ns of hold at the stage, and no endpoint within 0.3 ns of zero
lost more than 0.059 ns. The setup tails are SRAM data and address inputs and
clock gate enables with several nanoseconds of slack at placement, and the
endpoints that end worst (``u_regs.g_user[5].gain``, +0.405 ns) lost 1.16 ns
from placement, 0.92 ns from the clock tree and 0.58 ns from global route.

The margins therefore cover the loss of all but 1% of endpoints, or the worst
loss of an endpoint within 0.3 ns of zero at the stage where that is larger
(the column From drift), rounded up to 10 ps. The partition keeps 0.10 ns of
hold at global route, above its 0.08 ns, for flat timing (Flat hold inside the
partitions).

Trials
------

A first trial set the margins from the 0.1% column. At the partition's clock
tree a hold margin of 0.15 ns inserted 3,877 hold cells against 643, and global
route then needed 31 extra iterations to clear its overflow against 3, and was
stopped. The 0.1% column is not used for that reason.

With the margins above, placement's repair stopped at 0.697 ns against
1.15 ns (one endpoint, ``u_symbol_fetch.return_value[4]``). Ten passes in
place of four changed nothing, and a second round of repair on the legalized
placement reached 1.165 ns, which the flow now runs.

Hold repair loses some of its result to legalization and, at global route, to
the incremental route and the diodes after it: 4 ps at the clock tree and
16 ps at global route on release-6, 23 ps at global route with the new margins
(+0.097 ns against 0.10 ns). Aiming the first round 0.04 ns above the margin
found 2,865 endpoints and inserted 2,632 hold cells, and its antenna repair ran
for over 15 minutes before it was stopped. Global route now aims 0.02 ns above
the margin and repairs hold once more on the legalized route, which found 2
endpoints and left +0.105 ns.

Layout 7
--------

Layout 7 (route-9 and route-top-11) was built with these margins. Each stage's
worst slack after its repair, and the check on the extracted records:

.. code-block:: text

   PASS ic_regen placement setup: worst slack at the stage +1.165 ns against the 1.15 ns margin
   FAIL ic_regen placement hold: worst slack at the stage -0.637 ns against the 0.18 ns margin
   PASS ic_regen clock tree setup: worst slack at the stage +1.005 ns against the 0.68 ns margin
   PASS ic_regen clock tree hold: worst slack at the stage +0.075 ns against the 0.06 ns margin
   PASS ic_regen global route setup: worst slack at the stage +0.812 ns against the 0.38 ns margin
   PASS ic_regen global route hold: worst slack at the stage +0.105 ns against the 0.10 ns margin
   FAIL ic_top placement setup: worst slack at the stage +1.170 ns against the 1.24 ns margin
   FAIL ic_top placement hold: worst slack at the stage -0.524 ns against the 1.13 ns margin
   FAIL ic_top clock tree setup: worst slack at the stage +0.770 ns against the 0.85 ns margin
   PASS ic_top clock tree hold: worst slack at the stage +0.194 ns against the 0.18 ns margin
   PASS ic_top global route setup: worst slack at the stage +0.737 ns against the 0.37 ns margin
   PASS ic_top global route hold: worst slack at the stage +0.178 ns against the 0.16 ns margin
   stage_margins: FAIL, 4 of 24 checks failed

The other twelve items, that no endpoint which met its margin fails at the
end, pass. Placement hold is not repaired to, for the reason above. The top's
placement and clock-tree setup stop short at the same paths as before
(``u_pulse_filter`` products at placement, the read data of alignment SRAM 0
at the clock tree), where repair found no further move. The first half of
measured ask 2 is therefore listed as a miss in ``signoff/pending``.

Repairing to the margins moved the extracted worst slack up at both levels
(+0.329 to +0.457 ns in the partition's record, +0.586 to +0.681 ns at the
top) and sign-off's with it (+0.400 to +0.598 ns, +0.629 to +0.671 ns), at the
cost of 45,819 um2 of cells at the top, mostly 4,101 hold cells from the
clock-tree margin of 0.18 ns. The stage's worst now lies on paths that the
repair lifted, so the worst-setup half of measured ask 1 reads the stages
further from the extracted worst than before (placement +0.708 and +0.489 ns).

Not checked: the drift was measured against the project's extracted record,
not against sign-off's own endpoint slacks, which its timing folders hold.
