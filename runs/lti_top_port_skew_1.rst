Top port-register skew at FF: the closure feeds the late branch from the root
=============================================================================

A ``make signoff`` of ``8d21f13`` from a clean checkout, on two machines, ended in ``SIGNOFF FAIL``
on one item outside ``signoff/pending``:

.. code-block:: text

   lti_top:clocks:port_skew/func/FF/core_clk: 0.049579 ns (at most 0.04715),
   u_input_skid.out_data[46]$_DFFE_PP_/CLK at 0.3538, mean 0.3042; 37 of 533 port registers over

That build's databases and reports are not in this repository's build folder, so the cause below
was read on a top built here for the purpose, and the fix was judged on it. No full build of the
fix has run, and no level of it has been signed off.

The top built here
------------------

The build folder of this machine was empty. The top reads the partitions only as their views
(LEF and Liberty), and the closed partitions take most of a build's ten hours, so this top was
built on views written from the partitions' tree stage:

- ``make lane-cts index-cts`` at ``8d21f13`` (22 minutes side by side);
- ``make lane-views index-views VIEW_STAGE=4_cts`` (views with placement parasitics and no GDS);
- ``make top-cts top-grt top-route``, then the top's final stage with ``GDS_ALLOW_EMPTY`` widened
  to the two partitions, since their views carry no GDS before the final stage (``scripts/flow.sh
  top finish 'GDS_ALLOW_EMPTY=fake.*|lti_lane|lti_index'``);
- ``make top-close``, ``make top-eco`` and ``make top-drive`` with the first form of the step below
  (``a60410a``, but for its FLW-0280 warning, which would have named no register here), each GDS
  written the same way and each stage's key written by its own make expression after that GDS;
- ``make top-close top-eco 'GDS_ALLOW_EMPTY=fake.*|lti_lane|lti_index'`` with its second form
  (``aa24a86``), on the same routed base, and again with it as corrected in ``2bb1978``.

So this top differs from a clean build's: its partitions' clock insertion and pin timing come from
their tree stage (the base route read -43.6 ps of setup and -17.6 ps of hold on its extraction,
and the drive ECO met 27 signal nets over 320 ps, most into ``u_lane3``'s configuration pins).
Only the clock tree's figures below are judged on it.

How the figures were read
-------------------------

A scratch OpenROAD session (not committed), one corner a session, read the database with that
corner's Liberty and the partitions' views, ``constraints/lti_top_func.sdc`` with the tree built,
and placement parasitics (on ``4_cts.odb``), global-route parasitics (``5_1_grt.odb``) or the
stage's ``6_final.spef``. Port registers are the top's registers on ``core_clk`` that a timing path
reaches from an input port or leaves for an output port: 534 here, where sign-off counts 533. Each
figure is the latest rising clock arrival with the SDC's derates; a register's path is split into
the delay of its cells and that of its wires by the arrivals at each stage. Sign-off's own figures
come from ``signoff run signoff/lti_top.toml --only clocks -j 12`` on the closed top
(``build/signoff/top_clocks_*``), and on the routed base through a scratch copy of the
configuration whose ``odb`` and ``gds`` name ``base/`` (not committed).

Cause
-----

The port registers are the input skid's along the north edge (270, on twelve leaves) and the
output skid's along the south edge (258, on eighteen), with six more in the band and the north
strip. The clock port stands on the north edge beside the input skid, but the tree's root is at
the die's centre, and ten of the input skid's twelve leaves (``clkbuf_leaf_27`` to ``_36``, 241
registers) hang on a branch that runs through the crossbar band (``clkbuf_4_12_0_core_clk`` at
y = 135 um) and back up 160 um through two repeaters (``wire10778``, ``wire10777``) to the north
edge. Their paths therefore carry more wire and fewer cells than the rest of the tree. The tree
stage balances its leaves at SS on placement parasitics; wires take as long at FF as at SS, while
cells take about 0.6 times as long, so this branch comes late at FF.

.. list-table:: Paths to the port registers at FF (cells and wires of one register a leaf), and the port registers about their own mean
   :header-rows: 1

   * - Parasitics
     - The ten leaves on the band's branch
     - The eighteen output skid leaves
     - FF
     - SS
   * - placement (``4_cts.odb``)
     - 15 stages, cells 225 ps, wires 161 to 168 ps
     - 17 to 21 stages, cells 252 to 287 ps, wires 71 to 106 ps
     - -39.5 / +23.6 ps
     - -34.0 / +14.1 ps
   * - global route (``5_1_grt.odb``)
     - cells 227 to 228 ps, wires 177 to 185 ps
     - cells 248 to 284 ps, wires 64 to 94 ps
     - -38.1 / +39.3 ps
     - -37.1 / +31.5 ps
   * - routed base (``base/6_final.spef``)
     - cells 207 ps, wires 144 to 153 ps
     - cells 235 to 271 ps, wires 58 to 92 ps
     - -31.5 / +23.2 ps
     - -25.0 / +12.9 ps

The failing build's latest register, ``u_input_skid.out_data[46]``, is one of this branch's, 49.6
ps after the mean at FF, while its SS passed: the same pattern.

Which mean
----------

Sign-off measures each port register against the mean clock arrival of all the clock's registers:
the mean that it prints equals its figure ``clock_arrival_core_clk_func_FF_ns`` (307.6 ps on the
closed top below), while the port registers' own mean lies about 12 ps later. About that mean, this
session read the routed base at -22.2 / +15.7, -18.2 / +26.3 and -19.6 / +35.1 ps at SS, TT and FF
(5,578 registers), and sign-off 20.6, 22.8 and 31.1 ps (its worst at each corner; its register
arrivals lie 20 to 24 ps earlier than this session's, the branch's 24 ps, so it reads the late side
about 3 ps less late; the cause of the offset was not traced). The base of this top passes at every
corner, so it does not reproduce the failing figure; it differs from the failing build in its
partitions' views and so in its placement and tree.

The first form of the step (``a60410a``) balanced the port registers about their own mean, with
delay buffers ahead of early leaves only. On this base it put one buffer ahead of 13 leaves, and
sign-off's figures went from 20.6 / 22.8 / 31.1 to 25.1 / 22.3 / 30.8 ps: delaying a few leaves
barely moves the mean of 5,578 registers, so that form cannot reach a late side. It was replaced.

The step
--------

The top's closure now brings the port registers nearer the mean of all the clock's registers at
SS, TT and FF at once, before its repair (``flow/scripts/close_port_arrivals.tcl``, the section
"PORT REGISTERS ACROSS CORNERS" of ``flow/scripts/close_repair.tcl``, the ``remove`` edit of
``flow/scripts/close_edits.tcl``, and ``top_close_options`` in ``flow/flow.mk``):

- ``close_port_arrivals.tcl`` reads the routed base with its extraction and the mission SDC at one
  corner a session, since OpenSTA gives a pin's arrival over all the loaded corners at once. It
  writes every register's clock arrival, leaf and whether it is on a port path, the input arrival
  of every clock cell, and what one of the tree stage's leaf delay buffers (``BUFx4_ASAP7_75t_SL``)
  and one of its clock repeaters (``BUFx12f_ASAP7_75t_SL`` with its wire) add at that corner: 23.8,
  18.3 and 15.1 ps, and 26.1, 21.3 and 18.8 ps at SS, TT and FF here.
- ``close_repair.tcl`` scores an edit by the sum of squares of the port registers' distances from
  the mean beyond 20 ps over the three corners, the mean moving with the registers that the edit
  delays. For late port registers, one clock cell on their path within 60 um of the driver of the
  tree's root net is fed again from that net, through up to 24 delay buffers and one repeater
  beside that driver, and the cells left without loads above it are removed; the cell and the
  count that score best are taken, only if they score better than no edit. The wire from the root
  to that cell is counted only as far as the repeater step holds it (up to 60 um). Then a leaf of
  early port registers takes up to four delay buffers, one at a time where the sum falls most.

On this base the form of ``aa24a86`` fed ``wire10777``, which drives the ten leaves, from the root net through ten delay
buffers and a repeater beside the last root delay buffer at the north edge, 43 um from it, removed
``wire10778`` and ``clkbuf_4_12_0_core_clk``, and gave five of the south strip's west leaves one
delay buffer each (16 cells added, 2 removed):

.. list-table:: Port registers about the mean of all registers
   :header-rows: 1

   * - Reading
     - SS
     - TT
     - FF
   * - routed base, this session
     - -22.2 / +15.7 ps
     - -18.2 / +26.3 ps
     - -19.6 / +35.1 ps
   * - the step's estimate, ``aa24a86``
     - -18.4 / +15.8 ps
     - -17.3 / +12.9 ps
     - -18.1 / +11.5 ps
   * - closed top, this session, ``aa24a86``
     - -32.7 / +17.0 ps
     - -29.8 / +13.9 ps
     - -29.8 / +12.5 ps
   * - the step's estimate, ``2bb1978``
     - -19.9 / +16.6 ps
     - -17.2 / +13.5 ps
     - -17.8 / +12.2 ps
   * - closed top, this session, ``2bb1978``
     - -32.4 / +17.1 ps
     - -29.2 / +14.0 ps
     - -29.0 / +12.6 ps
   * - routed base, sign-off (worst)
     - 20.6 ps
     - 22.8 ps
     - 31.1 ps
   * - closed top, sign-off (worst), ``aa24a86``
     - 29.5 ps
     - 27.1 ps
     - 27.3 ps
   * - closed top, sign-off (worst), ``2bb1978``
     - 29.2 ps
     - 26.5 ps
     - 26.6 ps

The late side went, and further than the step expected. It expected the ten leaves' port
registers at -11.2 / +1.6, -9.7 / +3.0 and -10.3 / +3.1 ps about the mean at SS, TT and FF; the
closed top read them at -32.7 / -19.8, -29.8 / -17.0 and -29.8 / -16.3 ps, about 20 ps earlier at
every corner, and sign-off's worst register at every corner is now one of theirs
(``u_input_skid.spare_data[59]``, early). Sign-off's ``clocks`` check passed with 16 of 16 items
(``build/signoff/top_clocks_feed``): 29.5, 27.1 and 27.3 ps against 47.15 at SS, TT and FF, and
30.0 ps of clock slew at TT. An error the same at every corner is a wire's: the step counted the
feed at the input of the tree's first cell, ``wire10770``, 86 um down the die from the root delay
buffer ``lti_core_clk_treedelay_4`` beside which it puts the chain, so the chain does not pass the
wire between them (10.9, 10.8 and 11.0 ps at SS, TT and FF on the base). The delay buffers
themselves follow the step: inside the tree stage's chains of leaf delay buffers one adds 23.3 and
14.8 ps at SS and FF, against the 23.8 and 15.1 counted. The rest of the error is traced below.

The step now counts the feed at the output of the root net's driver (``2bb1978``). On the same
base it keeps wire10777 with ten delay buffers and a repeater, expects the branch 11 ps earlier,
and gives the leaf delay buffers to ``clkbuf_leaf_30`` and three south leaves, expecting the port
registers within -19.9 / +16.6, -17.2 / +13.5 and -17.8 / +12.2 ps at SS, TT and FF. The closure and threshold
ECO were run again with it (``build/signoff/top_clocks_feed2``): sign-off's ``clocks`` check
passed 16 of 16 items, with the port registers within 29.2, 26.5 and 26.6 ps of the mean at SS, TT
and FF (``u_input_skid.out_data[121]``, early, the worst at each), and this session read the ten
leaves' port registers at -32.4 / -0.5 and -29.0 / -8.4 ps at SS and FF. The same count gave the
same branch, so it still comes about 12 ps earlier than expected; the leaf delay buffer raised one
leaf of it.

Why the fed branch comes early
------------------------------

The step's own arrival files, written on the routed base (``close/port_arrivals_CORNER.txt``) and
by the same script on the closed top (scratch, ``pa_feed2``), give each clock cell's input and
output arrival, so the fed branch can be followed stage by stage. The root net's driver,
``lti_core_clk_treedelay_4``, drives 5.7, 2.8 and 1.3 ps sooner at SS, TT and FF on the closed top
(its net was routed again with the chain's first input on it), and ``wire10770`` below it, which
leads to the rest of the tree, moves with it; so the table counts the fed cell's input from
``wire10770``'s input, which is how the branch stands against the rest of the tree.

.. list-table:: The fed branch on the closed top of ``2bb1978``, counted and read (ps)
   :header-rows: 1

   * - Part
     - SS counted / read
     - TT counted / read
     - FF counted / read
   * - ten delay buffers, from the root driver's output to the repeater's input
     - 238.3 / 232.5
     - 182.7 / 177.7
     - 151.5 / 146.7
   * - repeater and its 43 um to ``wire10777``
     - 26.1 / 21.5
     - 21.3 / 17.4
     - 18.8 / 15.5
   * - ``wire10777``'s input after ``wire10770``'s input
     - 253.5 / 242.7
     - 193.2 / 184.0
     - 159.3 / 150.9
   * - ``wire10777`` itself (base / closed)
     - 23.6 / 21.0
     - 17.8 / 16.0
     - 14.9 / 13.5

Three parts make the error, each at every corner:

- A delay buffer of the chain adds 23.2, 17.7 and 14.6 ps, against the 23.8, 18.3 and 15.1 counted.
  The count is the mean over the tree stage's 804 leaf delay buffers, each of which drives some wire
  to the next; the chain's buffers stand at one place and drive none. Ten of them come 5 to 6 ps
  early.
- The repeater is counted at the mean of the tree stage's 62 repeaters, each to its latest load
  with up to 60 um of wire. This one drives 43 um, and comes 3.3 to 4.6 ps early.
- The fed cell now has a sharp input from the repeater beside it, where it had 75 um behind
  ``wire10778``, and is 1.4 to 2.6 ps faster; the wires from it to its leaves read about 1 ps
  less.

Together they make 11 to 14 ps, the error seen. The step does not count the fed cell's own change,
and counts its chain and repeater at the tree stage's means.

What the step does not see: a port register that the closure's clock cluster or reach step puts
behind a clock buffer of its own is counted at its base arrival (the step warns, FLW-0280; none
here), the wire from the root to the fed cell beyond what the repeater step holds, and the
threshold and drive ECOs after the closure. Only one cell is fed again: of late port
registers on two branches that share nothing below the root, one branch stays late.

Not run
-------

No build with this step has run on the closed partitions, so neither the failing build's top nor
any signed-off level of the present RTL has been read with it. The top built here, its sign-off
runs and the scratch sessions are in the build folder only.
