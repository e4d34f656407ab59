Port budgets on the second clean build
======================================

The partitions' port budgets (``constraints/lti_*_rebudget.sdc``, set from flat timing of the
layouts before release 1.0, :doc:`rebudget_1`) measured again on the second clean build
(:doc:`clean_build_2`), whose partitions and top were built, closed and signed off with them. The
release build's measurement is :doc:`rebudget_2`.

Measurement
-----------

Two flat budget sessions on the build's hand-off views, in mission mode at SS, one for the lane's
buses and one for the index's, run beside the top's release run (22:07 to 22:52 and 22:30 to
23:05), then the check::

    make flat-budget FLAT_OUT=build/flat_after_lane FLAT_BUDGET_GROUPS="cin_valid cin_data cin_last cin_credit dsc_credit dsc_valid dsc_bank dsc_data cfg_we cfg_addr cfg_wdata sts_done sts_error sts_idle core_rst"
    make flat-budget FLAT_OUT=build/flat_after_index FLAT_BUDGET_GROUPS="ins_valid ins_lane ins_data ins_credit m_axis_tready m_axis_tvalid m_axis_tdata m_axis_tlast sts_drop sts_idle sts_slot_free core_rst"
    make rebudget-check REBUDGET_LOGS="build/flat_after_lane/budget_slow.log build/flat_after_index/budget_slow.log"

Result
------

``make rebudget-check`` (exit 2, the make target's status for the script's failure), its output as
printed; each row gives the budget, the top's largest use and the partition's smallest room over
every placement, and the margins on both sides:

.. code-block:: text

   CHECK level direction ports | budget (ps) | top use, partition room (ps) | top margin, partition margin
   CHECK lane input cin_valid | 380 | 346.6 (u_lane3/cin_valid), 423.2 (u_lane3/cin_valid) | 33.4, 43.2 ok
   CHECK lane input cin_data[*] | 440 | 303.3 (u_lane3/cin_data[4]), 617.5 (u_lane3/cin_data[122]) | 136.7, 177.5 ok
   CHECK lane input cin_last | 410 | 217.8 (u_lane3/cin_last), 674.4 (u_lane3/cin_last) | 192.2, 264.4 ok
   CHECK lane output cin_credit | 540 | 433.7 (u_lane3/cin_credit), 650.0 (u_lane1/cin_credit) | 106.3, 110.0 ok
   CHECK lane input dsc_credit[*] | 420 | 215.7 (u_lane3/dsc_credit[0]), 642.1 (u_lane3/dsc_credit[4]) | 204.3, 222.1 ok
   CHECK lane output dsc_valid[*] | 680 | 706.4 (u_lane3/dsc_valid[0]), 725.6 (u_lane1/dsc_valid[0]) | -26.4, 45.6 FAIL
   CHECK lane output dsc_bank[0] | 730 | 661.4 (u_lane0/dsc_bank[0]), 769.3 (u_lane1/dsc_bank[0]) | 68.6, 39.3 ok
   CHECK lane output dsc_bank[1] | 760 | 679.3 (u_lane3/dsc_bank[1]), 771.5 (u_lane1/dsc_bank[1]) | 80.7, 11.5 ok
   CHECK lane output dsc_bank[2] | 710 | 728.9 (u_lane3/dsc_bank[2]), 771.0 (u_lane1/dsc_bank[2]) | -18.9, 61.0 FAIL
   CHECK lane output dsc_bank[3] | 710 | 656.0 (u_lane1/dsc_bank[3]), 779.6 (u_lane0/dsc_bank[3]) | 54.0, 69.6 ok
   CHECK lane output dsc_bank[4] | 690 | 654.4 (u_lane1/dsc_bank[4]), 724.1 (u_lane0/dsc_bank[4]) | 35.6, 34.1 ok
   CHECK lane output dsc_bank[5] | 720 | 687.6 (u_lane1/dsc_bank[5]), 764.2 (u_lane0/dsc_bank[5]) | 32.4, 44.2 ok
   CHECK lane output dsc_data[*] | 550 | 472.5 (u_lane3/dsc_data[53]), 650.6 (u_lane2/dsc_data[32]) | 77.5, 100.6 ok
   CHECK lane input cfg_we | 480 | 331.3 (u_lane0/cfg_we), 628.9 (u_lane0/cfg_we) | 148.7, 148.9 ok
   CHECK lane input cfg_addr[*] | 490 | 442.7 (u_lane3/cfg_addr[0]), 593.2 (u_lane3/cfg_addr[0]) | 47.3, 103.2 ok
   CHECK lane input cfg_wdata[*] | 510 | 448.6 (u_lane3/cfg_wdata[31]), 597.9 (u_lane3/cfg_wdata[22]) | 61.4, 87.9 ok
   CHECK lane output sts_done | 700 | 535.8 (u_lane3/sts_done), 806.0 (u_lane3/sts_done) | 164.2, 106.0 ok
   CHECK lane output sts_error | 560 | 467.8 (u_lane3/sts_error), 595.1 (u_lane0/sts_error) | 92.2, 35.1 ok
   CHECK lane output sts_idle | 740 | 712.4 (u_lane0/sts_idle), 779.5 (u_lane0/sts_idle) | 27.6, 39.5 ok
   CHECK lane input core_rst | 550 | 351.6 (u_lane3/core_rst), 772.0 (u_lane2/core_rst) | 198.4, 222.0 ok
   CHECK index input ins_valid[*] | 390 | 292.2 (u_index/ins_valid[7]), 511.3 (u_index/ins_valid[1]) | 97.8, 121.3 ok
   CHECK index input ins_lane[*] | 370 | 216.4 (u_index/ins_lane[15]), 356.6 (u_index/ins_lane[0]) | 153.6, -13.4 FAIL
   CHECK index input ins_data[*] | 440 | 344.9 (u_index/ins_data[381]), 483.3 (u_index/ins_data[47]) | 95.1, 43.3 ok
   CHECK index output ins_credit[*] | 560 | 446.5 (u_index/ins_credit[30]), 657.7 (u_index/ins_credit[2]) | 113.5, 97.7 ok
   CHECK index input m_axis_tready | 350 | 211.0 (u_index/m_axis_tready), 351.4 (u_index/m_axis_tready) | 139.0, 1.4 ok
   CHECK index output m_axis_tvalid | 530 | 301.5 (u_index/m_axis_tvalid), 782.0 (u_index/m_axis_tvalid) | 228.5, 252.0 ok
   CHECK index output m_axis_tdata[*] | 600 | 308.9 (u_index/m_axis_tdata[11]), 689.0 (u_index/m_axis_tdata[26]) | 291.1, 89.0 ok
   CHECK index output m_axis_tlast | 550 | 169.2 (u_index/m_axis_tlast), 698.6 (u_index/m_axis_tlast) | 380.8, 148.6 ok
   CHECK index output sts_slot_free[*] | 620 | 428.9 (u_index/sts_slot_free[2]), 763.7 (u_index/sts_slot_free[3]) | 191.1, 143.7 ok
   CHECK index output sts_drop[*] | 590 | 499.7 (u_index/sts_drop[5]), 719.4 (u_index/sts_drop[7]) | 90.3, 129.4 ok
   CHECK index output sts_idle | 690 | 603.2 (u_index/sts_idle), 774.8 (u_index/sts_idle) | 86.8, 84.8 ok
   CHECK index input core_rst | 390 | 119.2 (u_index/core_rst), 687.8 (u_index/core_rst) | 270.8, 297.8 ok
   CHECK 3 budgets outside the measured window

29 of the 32 budgets lie between the top's use and the partition's room. Against the release
build's measurement:

- ``dsc_valid[*]`` and ``dsc_bank[2]`` (lane outputs, at ``u_lane3``): the top uses 26.4 and
  18.9 ps more than the budgets (8.2 and 18.5 ps on the release build), and the lane leaves 45.6
  and 61.0 ps beyond them, so the paths meet timing flat.
- ``ins_lane[*]`` (an index input) is new: the index's own paths leave 356.6 ps of room against a
  budget of 370 ps (0.4 ps beyond it on the release build), while the top uses 216.4 ps, so the
  flat path keeps 140 ps. The index's closure of this build drives two leaf-level clock nets from
  their leaves' centroid, and the latest registers behind them were clocked up to 33 ps earlier at
  global route in the scratch reading of :doc:`clean_build_2`; an earlier capture clock takes that
  much from an input's room. Which registers bound ``ins_lane`` here was not read.

Flat timing of the build (``make flat-timing``) passes at every boundary in both modes, so none of
the three is a timing miss; they show budgets that no longer sit between both sides. Setting the
budgets again (``make rebudget``) would rebuild every level, and was not done.
