Top port-register skew at FF: the closure balances across corners
=================================================================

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
- ``make top-close``, ``make top-eco`` and ``make top-drive`` with the step below (as committed in
  ``a60410a`` but for its FLW-0280 warning, which would have named no register here), each GDS
  written the same way and each stage's key written by its own make expression after that GDS.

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
reaches from an input port or leaves for an output port: 534 here, where sign-off counts 533. Each figure is the latest rising clock arrival with the SDC's derates; a register's
path is split into the delay of its cells and that of its wires by the arrivals at each stage.

Cause
-----

The port registers are the input skid's along the north edge (270, on twelve leaves) and the
output skid's along the south edge (258, on eighteen), with six more in the band and the north strip. The clock port stands on
the north edge beside the input skid, but the tree's root is at the die's centre, and ten of the
input skid's twelve leaves (``clkbuf_leaf_27`` to ``_36``, 241 registers) hang on a branch that runs through the crossbar band (``clkbuf_4_12_0_core_clk`` at
y = 135 um) and back up 160 um through two repeaters to the north edge. Their paths therefore
carry more wire and fewer cells than the output skid's. The tree stage balances its leaves at SS
on placement parasitics; wires take as long at FF as at SS, while cells take about 0.6 times as
long, so the north leaves come late at FF.

.. list-table:: Paths to the port registers at FF (cells and wires of one register a leaf)
   :header-rows: 1

   * - Parasitics
     - The ten input skid leaves on the band's branch
     - The eighteen output skid leaves
     - Port registers about the mean, FF
     - at SS
   * - placement (``4_cts.odb``)
     - 15 stages, cells 225 ps, wires 161 to 168 ps
     - 17 to 21 stages, cells 252 to 287 ps, wires 71 to 106 ps
     - -39.5 / +23.6 ps (mean 372.1)
     - -34.0 / +14.1 ps
   * - global route (``5_1_grt.odb``)
     - cells 227 to 228 ps, wires 177 to 185 ps
     - cells 248 to 284 ps, wires 64 to 94 ps
     - -38.1 / +39.3 ps (mean 376.8)
     - -37.1 / +31.5 ps
   * - routed base (``base/6_final.spef``)
     - cells 207 ps, wires 144 to 153 ps
     - cells 235 to 271 ps, wires 58 to 92 ps
     - -31.5 / +23.2 ps (mean 341.1)
     - -25.0 / +12.9 ps

The failing build's latest register, ``u_input_skid.out_data[46]``, is one of the north strip's,
49.6 ps after the mean at FF, while its SS passed: the same pattern. On the top built here the
routed base stays inside 47.15 ps at every corner, so this top does not reproduce the failing
figure; it differs from the failing build in its partitions' views and so in its placement and
tree. The early side at both corners (``clkbuf_leaf_143``, two reset synchronizer registers in
the band, and the south strip's west leaves) was left early by the tree stage's balancing on
placement parasitics.

The step
--------

The top's closure now brings the port registers nearer their mean at SS, TT and FF at once,
before its repair (``flow/scripts/close_port_arrivals.tcl``, the section "PORT REGISTERS ACROSS
CORNERS" of ``flow/scripts/close_repair.tcl``, and ``top_close_options`` in ``flow/flow.mk``):

- ``close_port_arrivals.tcl`` reads the routed base with its extraction and the mission SDC at one
  corner a session, since OpenSTA gives a pin's arrival over all the loaded corners at once, and
  writes each port register's clock arrival and leaf, and the step that one of the tree stage's
  leaf delay buffers (``BUFx4_ASAP7_75t_SL``) adds at that corner (23.8, 18.3 and 15.1 ps at SS,
  TT and FF over the 804 such buffers here);
- ``close_repair.tcl`` gives a leaf that clocks port registers up to four such buffers ahead of its
  input, one at a time where it lowers most the sum of squares of the registers' distances from
  the mean beyond 20 ps over the three corners, until none is beyond or no buffer lowers it. The
  largest distance alone stalls where several leaves stand equally far (it stopped at 26.6 ps
  after two buffers on this base). The repair and the hold cells that follow see the new tree.

On the routed base above it put one buffer each ahead of 13 leaves (the reset synchronizers', the
band's leaves of the output skid's two control registers and of ``u_csr.sent_pulse``, eight of the
south strip's, and one north leaf with a single dispatcher register):

.. list-table::
   :header-rows: 1

   * - Port registers about the mean
     - SS
     - TT
     - FF
   * - routed base
     - -25.0 / +12.9 ps
     - -26.3 / +18.1 ps
     - -31.5 / +23.2 ps
   * - the step's estimate
     - -10.1 / +20.0 ps
     - -13.4 / +14.0 ps
     - -19.7 / +19.8 ps
   * - closed top (``close/6_final.spef``), read as above
     - -10.1 / +19.1 ps
     - -13.8 / +14.8 ps
     - -21.1 / +20.4 ps

The step's estimate held within 1.4 ps after the closure's repair, hold cells and incremental
route. The threshold ECO then swapped the root chain's ``lti_core_clk_treedelay_4`` to SLVT, and the
drive ECO mended signal nets only; after both the same reading gave -9.9 / +19.3, -13.6 / +14.7 and
-20.9 / +20.4 ps.

Sign-off's reading
------------------

``signoff run signoff/lti_top.toml --only clocks -j 12`` on the closed top after both ECOs
(``build/signoff/top_clocks_standin``), and the same run on the routed base through a scratch
copy of the configuration whose ``odb`` and ``gds`` name ``base/`` (``build/signoff/top_clocks_base``,
not committed):

.. code-block:: text

   closed top, with the step           base, before it
   clocks: 16 of 16 items passed       clocks: 16 of 16 items passed
   port_skew/func/SS/core_clk 25.1 ps  20.6 ps   (u_output_skid.held_valid late / out_data[35] early)
   port_skew/func/TT/core_clk 22.3 ps  22.8 ps   (u_input_skid.spare_data[39] late)
   port_skew/func/FF/core_clk 30.8 ps  31.1 ps   (u_input_skid.spare_data[39] late, mean 307.6 / 308.5 ps)
   clock slew at TT           30.0 ps  30.3 ps

Sign-off reads the same layouts otherwise than this session does: its means lie 33 to 39 ps
earlier, and it puts the north strip's latest register 8 to 10 ps further after the mean at FF
(31.1 against 23.2 ps on the base, 30.8 against 20.4 closed). The cause of the difference was not
traced. So on this top the step, which judges by the flow's extraction, fixed the early side that
it saw at FF (-31.5 to -20.9 ps), while sign-off's figure at FF, set by the late side, moved only
from 31.1 to 30.8 ps, and its SS figure rose from 20.6 to 25.1 ps (the band's ``held_valid``
register behind one of the new buffers). Every port-skew item passes with at least 16.3 ps to the
limit, but this top does not show the step mending a late side like the failing build's.

The step's own arithmetic on shifted arrivals
---------------------------------------------

As an estimate of its reach, the step's selection was run alone (``tclsh`` on the section of
``close_repair.tcl``, not committed) on this base's arrival files with the twelve north leaves'
registers moved later, by the amounts below. These are sums on the files, not layouts:

.. list-table::
   :header-rows: 1

   * - North registers later by (SS / TT / FF)
     - Before (FF)
     - After, largest distance over the corners
     - Buffers
   * - 20 / 20 / 20 ps (wire)
     - -41.6 / +33.1 ps
     - 21.2 ps
     - 40
   * - 40 / 40 / 40 ps (wire)
     - -51.7 / +42.9 ps
     - 23.8 ps
     - 62
   * - 0 / 10 / 20 ps (FF alone)
     - -41.6 / +33.1 ps
     - 24.7 ps
     - 32
   * - 0 / 15 / 30 ps (FF alone)
     - -46.6 / +38.0 ps
     - 30.0 ps
     - 35

A late side that comes from wire, the same at every corner, is brought back to about 20 ps by
raising the other leaves. One that comes at FF alone can only be traded against SS, where the
raised leaves then come late: 30 ps at both in the last row, which with sign-off's further 8 to
10 ps on the late side would leave under 10 ps to the limit.

Not run
-------

No build with this step has run on the closed partitions, so neither the failing build's top nor
any signed-off level of the present RTL has been read with it. A ``make signoff`` at ``a60410a``
started at 09:24 UTC on the same build folder (its partitions' tree stages unchanged, so it went
straight to their routes); it needs longer than the session that started it. The top built here,
its sign-off runs and the scratch sessions are in the build folder only.
