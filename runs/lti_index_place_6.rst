Index, tenth placement
======================

The ninth placement (:doc:`lti_index_place_5`) failed at -105.8 ps on the opening vector. It is
an OR of the eight banks' arrival bits, and each bank then counts the openings of the lower lanes
into a two-bit rank with an adder and selects the opening slot's reserve and permission by it.

Change
------

We decoded the rank one-hot straight from the pattern of lower-lane openings, with no adder, and
selected the reserve, the reserve less one and the permission by AND-OR terms. The function is
unchanged. The 12 bench runs passed with ``cycles_per_block`` at 559 and no dropped postings, and
``make xcheck`` passed.

Results
-------

Placement ran in 16 minutes on six threads, and ``scripts/check_floorplan.py`` reports it clean at
51.2% utilization. It came out worse:

::

    worst slack max -139.5
    tns max -18328.7
    worst slack min -11.8
    cells 97610 flops 14888 slvt 5.2% area 13360 um2
    failing    232   -139.5 ps  g_bank.u_bank                            from arrival_q[0][1]$_SDFFCE_PP0P_/QN
    failing    505    -42.3 ps  g_bank.u_bank.u_pool                     from slot_release_slot[0]$_DFF_P_/QN
    failing     28    -41.5 ps  u_emitter                                from g_bank[0].u_bank.word_valid_q$_DFF_P_/QN

The global placer ended with a total routing overflow of 577 and 6.5% of its tiles overflowed.

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - ninth
     - -105.8
     - -4.6
     - 146
   * - tenth
     - -139.5
     - -18.3
     - 779

The opening still reaches bank 7 at 537 ps, after 225 ps in an AND4x1 and 111 ps in an AO21x2 that
drive the wire across the core. The decode then fans out to 27 loads and is followed by an AO222
select and the take select, so it saved nothing. The release slot into the page pools and the
Bloom valid bit into the emitter also got worse, which shows how much the placements of nearly
the same netlist differ. The change was not kept. The ninth placement was then run again on its
own commit and gave the same figures to the tenth of a picosecond, so the flow is repeatable and the
difference comes from the netlist.

What was not checked
--------------------

* The opening path needs a cycle of its own or drivers sized for the wire, and neither was tried.
  The placement step repairs slew and capacitance but not timing, so the weak drivers stay.
* Hold was not repaired (-11.8 ps), and no run went past placement.
