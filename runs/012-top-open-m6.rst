Top with M6 opened over the tiles (stopped at the clock tree)
=============================================================

This run tested whether the top routes once it may cross the tiles on M6.
``make top-grt`` ran on commit ``4ce06dc`` in its own work folder, with the
views of tile run 010 except that the tile's LEF had its M6 obstruction
removed (its M6 supply pins stayed). The change is not committed: it is only
valid once the tile routes below M6, and it was meant to be judged at global
route.

The run did not reach global route. Placement ended at -136.9 ps (run 011:
-0.5 ps) on ``result.res_valid``, whose input is ``res_ready`` through the
FIFO count. Timing repair after the tree then stopped::

    [INFO RSZ-0094] Found 356 endpoints with setup violations.
        final | ... |  -190.221 |    -5484.8 | ... | result.res_valid$_SDFF_PP0_/D
    [INFO RSZ-0046] Found 3043 endpoints with hold violations.
        final |       0 |   11024 | ... |   5.081 |   0.000 | flags.rows[76][30]$_DFFE_PP_/SI
    [ERROR RSZ-0060] Max buffer count reached.

Hold closed, but only with 11,024 buffers, which hit the resizer's limit.
Run 011 had 1,316 hold buffers and left -99 ps. The two runs differ in the
tile LEF, which routability-driven placement reads, and in the west ports,
now drawn along their tracks in the floorplan, so the run does not say which
of the two moved the placement.

What it shows: the top's result after the tree swings widely with small
changes in placement. The path from ``res_ready`` to ``res_valid`` has no
margin against the 450 ps input budget, and the shift paths of the top's
chains still need thousands of hold buffers when the tree's skew grows.

.. image:: 012-top-open-m6.png
