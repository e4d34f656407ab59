Port budgets after the rebuild
==============================

The partitions' port budgets were set from flat timing of the earlier closed layouts
(:doc:`rebudget_1`, the "before"), and the release build is the first whose partitions were built
and closed to them. This record measures the same budgets again on the release build (the
"after"), with extracted parasitics at every level, and checks each budget against it.

Measurement
-----------

Two flat budget sessions on the release build's hand-off views, in mission mode at SS, one for the
lane's buses and one for the index's (the lane's first two attempts were killed for memory beside
the sign-off runs)::

    make flat-budget FLAT_OUT=build/flat_after_lane2 FLAT_BUDGET_GROUPS="cin_valid ... core_rst"
    make flat-budget FLAT_OUT=build/flat_after_index FLAT_BUDGET_GROUPS="ins_valid ... core_rst"
    make rebudget-check REBUDGET_LOGS="build/flat_after_lane2/budget_slow.log build/flat_after_index/budget_slow.log"

``make rebudget-check`` writes nothing: for each budget of ``constraints/lti_*_rebudget.sdc`` it
takes the top's largest use and the partition's smallest room over every placement, and fails where
the budget lies outside them. Output figures leave out the setup uncertainty, as the SDC does.

Results
-------

``make rebudget-check`` on the two sessions ended ``CHECK 2 budgets outside the measured window``
(exit 1)::

    CHECK lane output dsc_valid[*] | 680 | 688.2 (u_lane3/dsc_valid[1]), 725.2 (u_lane1/dsc_valid[0]) | -8.2, 45.2 FAIL
    CHECK lane output dsc_bank[2] | 710 | 728.5 (u_lane3/dsc_bank[2]), 774.3 (u_lane0/dsc_bank[2]) | -18.5, 64.3 FAIL

Its first run on these logs stopped on ``sts_idle``, which both sessions measure on every
placement (``rebudget: lane output sts_idle measured in 8 placements``); the script now counts such a
port once a placement, at its worst, and gives the same budgets as before from the "before"
measurement.

.. list-table:: Budgets against the release build (ps, mission mode, SS)
   :header-rows: 1

   * - Level
     - Ports
     - Budget
     - Top use before
     - Top use after
     - Room before
     - Room after
     - Top margin after
     - Partition margin after
   * - lane
     - ``cin_valid`` (input)
     - 380
     - 262.8
     - 311.2 (u_lane3)
     - 508.7
     - 409.8
     - 68.8
     - 29.8
   * - lane
     - ``cin_data[*]`` (input)
     - 440
     - 287.4
     - 311.4 (u_lane0)
     - 612.5
     - 588.9
     - 128.6
     - 148.9
   * - lane
     - ``cin_last`` (input)
     - 410
     - 225.5
     - 258.6 (u_lane3)
     - 610.8
     - 646.8
     - 151.4
     - 236.8
   * - lane
     - ``cin_credit`` (output)
     - 540
     - 469.8
     - 429.5 (u_lane3)
     - 622.2
     - 639.0
     - 110.5
     - 99.0
   * - lane
     - ``dsc_credit[*]`` (input)
     - 420
     - 203.5
     - 208.8 (u_lane3)
     - 652.7
     - 646.5
     - 211.2
     - 226.5
   * - lane
     - ``dsc_valid[*]`` (output)
     - 680
     - 671.4
     - 688.2 (u_lane3)
     - 690.3
     - 725.2
     - -8.2 **(outside)**
     - 45.2
   * - lane
     - ``dsc_bank[0]`` (output)
     - 730
     - 697.3
     - 661.4 (u_lane3)
     - 765.4
     - 772.3
     - 68.6
     - 42.3
   * - lane
     - ``dsc_bank[1]`` (output)
     - 760
     - 755.1
     - 731.8 (u_lane3)
     - 769.7
     - 780.4
     - 28.2
     - 20.4
   * - lane
     - ``dsc_bank[2]`` (output)
     - 710
     - 701.6
     - 728.5 (u_lane3)
     - 721.2
     - 774.3
     - -18.5 **(outside)**
     - 64.3
   * - lane
     - ``dsc_bank[3]`` (output)
     - 710
     - 648.9
     - 687.2 (u_lane3)
     - 778.6
     - 778.6
     - 22.8
     - 68.6
   * - lane
     - ``dsc_bank[4]`` (output)
     - 690
     - 660.1
     - 670.2 (u_lane3)
     - 735.1
     - 734.1
     - 19.8
     - 44.1
   * - lane
     - ``dsc_bank[5]`` (output)
     - 720
     - 680.5
     - 701.8 (u_lane1)
     - 762.2
     - 775.4
     - 18.2
     - 55.4
   * - lane
     - ``dsc_data[*]`` (output)
     - 550
     - 467.8
     - 484.6 (u_lane3)
     - 650.5
     - 652.8
     - 65.4
     - 102.8
   * - lane
     - ``cfg_we`` (input)
     - 480
     - 369.9
     - 395.7 (u_lane3)
     - 609.1
     - 597.1
     - 84.3
     - 117.1
   * - lane
     - ``cfg_addr[*]`` (input)
     - 490
     - 384.0
     - 388.9 (u_lane3)
     - 608.6
     - 622.0
     - 101.1
     - 132.0
   * - lane
     - ``cfg_wdata[*]`` (input)
     - 510
     - 446.4
     - 435.6 (u_lane3)
     - 580.6
     - 618.2
     - 74.4
     - 108.2
   * - lane
     - ``sts_done`` (output)
     - 700
     - 642.0
     - 552.7 (u_lane3)
     - 765.0
     - 803.5
     - 147.3
     - 103.5
   * - lane
     - ``sts_error`` (output)
     - 560
     - 503.4
     - 486.7 (u_lane3)
     - 624.1
     - 596.5
     - 73.3
     - 36.5
   * - lane
     - ``sts_idle`` (output)
     - 740
     - 738.4
     - 735.3 (u_lane0)
     - 759.5
     - 761.5
     - 4.7
     - 21.5
   * - lane
     - ``core_rst`` (input)
     - 550
     - 336.3
     - 361.0 (u_lane3)
     - 769.3
     - 772.0
     - 189.0
     - 222.0
   * - index
     - ``ins_valid[*]`` (input)
     - 390
     - 255.3
     - 264.6 (u_index)
     - 529.1
     - 510.1
     - 125.4
     - 120.1
   * - index
     - ``ins_lane[*]`` (input)
     - 370
     - 239.6
     - 206.1 (u_index)
     - 508.5
     - 370.4
     - 163.9
     - 0.4
   * - index
     - ``ins_data[*]`` (input)
     - 440
     - 368.2
     - 384.2 (u_index)
     - 515.7
     - 474.3
     - 55.8
     - 34.3
   * - index
     - ``ins_credit[*]`` (output)
     - 560
     - 461.3
     - 451.7 (u_index)
     - 669.3
     - 656.7
     - 108.3
     - 96.7
   * - index
     - ``m_axis_tready`` (input)
     - 350
     - 188.6
     - 175.3 (u_index)
     - 519.7
     - 360.0
     - 174.7
     - 10.0
   * - index
     - ``m_axis_tvalid`` (output)
     - 530
     - 329.3
     - 317.7 (u_index)
     - 749.5
     - 778.7
     - 212.3
     - 248.7
   * - index
     - ``m_axis_tdata[*]`` (output)
     - 600
     - 493.7
     - 385.0 (u_index)
     - 722.1
     - 683.8
     - 215.0
     - 83.8
   * - index
     - ``m_axis_tlast`` (output)
     - 550
     - 348.8
     - 211.5 (u_index)
     - 754.7
     - 690.4
     - 338.5
     - 140.4
   * - index
     - ``sts_slot_free[*]`` (output)
     - 620
     - 509.4
     - 499.8 (u_index)
     - 748.9
     - 763.8
     - 120.2
     - 143.8
   * - index
     - ``sts_drop[*]`` (output)
     - 590
     - 472.8
     - 504.0 (u_index)
     - 717.4
     - 713.5
     - 86.0
     - 123.5
   * - index
     - ``sts_idle`` (output)
     - 690
     - 628.0
     - 659.7 (u_index)
     - 759.5
     - 771.1
     - 30.3
     - 81.1
   * - index
     - ``core_rst`` (input)
     - 390
     - 96.3
     - 97.4 (u_index)
     - 683.7
     - 688.2
     - 292.6
     - 298.2

Before and after
----------------

The "before" columns are the measurement from which the budgets were set (``build/flat9d`` and
``flat9e``, :doc:`rebudget_1`), on the earlier layouts, built to the floorplan budgets. There every
budget lay between use and room, with at least 1.6 ps on the top's side (``sts_idle``).

* The partitions' room fell on most buses, since they were now built to the budget: a partition
  closed against a budget uses its slack and leaves little more than the budget. The index's ``ins_lane``
  keeps 0.4 ps and ``m_axis_tready`` 10.0 ps, the lane's ``cin_valid`` 29.8 ps.
* The top's use grew on 13 of the 20 lane budgets, by up to 48 ps (``cin_valid``, 262.8 to 311.2 ps), since
  the top was placed and routed again on the new views. On two lane outputs at ``u_lane3``, the
  mirrored lane at the east end, it now exceeds the budget: ``dsc_valid`` by 8.2 ps and
  ``dsc_bank[2]`` by 18.5 ps.

Worst flat slack across each boundary and placement, mission mode at SS, with extracted parasitics at
every level (``make flat-timing``): before on the earlier closed layouts (``build/flat8``), after on
the release build (``build/flat``). Both pass everywhere.

.. list-table:: Flat slack per boundary at SS (ps)
   :header-rows: 1

   * - Boundary
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``top -> u_lane0``
     - +252.9
     - +200.1
     - +66.9
     - +81.0
   * - ``u_lane0 -> top``
     - +32.8
     - +27.4
     - +103.6
     - +116.2
   * - ``top -> u_lane1``
     - +353.9
     - +264.7
     - +74.3
     - +71.1
   * - ``u_lane1 -> top``
     - +18.9
     - +63.3
     - +83.6
     - +86.7
   * - ``top -> u_lane2``
     - +274.5
     - +231.2
     - +74.7
     - +62.8
   * - ``u_lane2 -> top``
     - +34.0
     - +52.0
     - +105.9
     - +106.5
   * - ``top -> u_lane3``
     - +119.6
     - +100.1
     - +125.1
     - +98.9
   * - ``u_lane3 -> top``
     - +28.5
     - +47.5
     - +120.6
     - +123.4
   * - ``top -> u_index``
     - +170.0
     - +121.7
     - +109.1
     - +109.4
   * - ``u_index -> top``
     - +131.4
     - +111.4
     - +131.0
     - +121.1

What it shows
-------------

The two budgets outside the window are a miss of the budget split, not of timing: the lane's side of
each path leaves 45.2 and 64.3 ps, so the whole path meets setup. Flat timing of the release build
passes across every boundary (``make flat-timing``: ``u_lane3 -> top`` +47.5 ps at SS in mission
mode). An integrator who closes a lane to the handed-off budget and the top as built would still
meet timing on these buses; a lane that used all of its budget on ``dsc_bank[2]`` would not.

Not done: the budgets were not set again from this measurement, since the partitions are built to
them and a new split would rebuild every level. Moving 10 ps of ``dsc_valid`` and 20 ps of
``dsc_bank[2]`` from the lane to the top, where the lane has 45 and 64 ps of room, would close both.
