Register acknowledge inside a core reset
=======================================

A register write could be acknowledged at the first ``reg_clk`` edge of a core reset and then be
undone by it. The case is a write of 0x41 to ``CTRL`` with ``reg_clk`` at 4.0 ns and ``core_clk``
at 943 ps. The core performs the write about three ``reg_clk`` cycles after the request and raises
its done. If ``core_rst_n`` falls in the last ``reg_clk`` cycle before ``csr_ack`` would rise,
``csr_ack`` still rises at the next edge, the requester drops ``csr_req``, and ``CTRL`` reads back
its reset value 0xF1. A read in the same window returns the value from before the reset. Both
break the interface specification's rule that a request not yet acknowledged when a core reset
starts stays pending and is performed once after the reset.

Cause
-----

``lti_reg_port`` judged the core reset by ``core_in_reset``, a ``reg_clk`` flop that follows the
reset synchronizer ``u_core_reset_reg_sync`` one edge later. At the first edge after
``core_rst_n`` fell, ``core_in_reset`` was still 0 while ``done_seen``, synchronized from the done
of the write performed before the reset, was already 1. So the handshake raised ``csr_ack`` and
loaded ``csr_rdata`` at that edge. The register port reset never had this fault, because it
clears the acknowledge synchronizer ``u_done_sync`` as it asserts.

The bench had hit the case and accepted it. Its register port monitor let ``csr_ack`` rise up to
three edges into a core reset, and the ``registers`` run's core reset sweep expected the reset
value for a write acknowledged in those edges.

Fix
---

The core reset now clears ``u_done_sync`` as well, from the output of ``u_core_reset_reg_sync``
ANDed with the register port's own synchronized reset. The reset thus asserts asynchronously only
on the reset pins of a two-flop synchronizer, as the register port reset already did, and its
release stays on ``reg_clk``. ``done_seen`` is 0 from the moment the reset asserts until two edges
after it ends, and the core's done is cleared long before then. ``core_in_reset`` still withdraws
the pending request one edge later and holds it until the reset has ended. The acknowledged case
is unchanged, and ``csr_ack`` stays high until ``csr_req`` falls. The same done synchronizer gates
the ``csr_rdata`` load, so the read case is mended by the same change. The one-edge raise of
``core_request`` at the first edge of a reset is harmless, since the core's request synchronizer
is held in reset from the same moment.

We did not qualify the handshake with the synchronizer output directly, although that also removed
the failure in a trial, because it puts the asynchronous assertion on the data inputs of
``csr_ack`` and ``core_request``.

Tests
-----

The bench gains a sweep (``ack_window_sweep``) that runs in ``registers`` and, outside the twelve
sign-off runs, alone as ``+test=reset_ack``. Each trial times a write of
0x41 or a read of ``CTRL`` without a reset, waits 29 ``reg_clk`` cycles, when ``core_clk`` is back
within 11 ps of its phase, repeats the access and asserts ``core_rst_n`` at one of 8 points across
the last ``reg_clk`` cycle before the timed acknowledge (0.05 to 3.95 ns after its opening edge) for
the minimum length. Each point is run at four ``core_clk`` phases, and the sweep fails unless every
point and every quarter of the ``core_clk`` cycle met a pending request. The monitor now fails an
acknowledge that rises at any edge after ``core_rst_n`` has fallen, and the ``registers`` core reset
sweep fails a write acknowledged inside the reset.

Before the fix, on the RTL of ``e4e7570`` with the new bench (the table's counts come from a local
copy of the bench that does not stop after 12 errors):

.. code-block:: text

   BENCH FAIL test=reset_ack t=451.317 ns: csr_ack rises 2 reg_clk edges into a core reset
   BENCH FAIL test=reset_ack t=459.447 ns: write of CTRL with a core reset 3.95 ns before the timed acknowledge, 0.628 ns after a core_clk edge is acknowledged at reg_clk edge 1 of the reset, held over edges 1 to 4
   BENCH FAIL test=reset_ack t=495.417 ns: register 0004 (write of CTRL with a core reset 3.95 ns before the timed acknowledge, 0.628 ns after a core_clk edge, pending) reads 000000f1, expected 00000041 under mask 000000f1
   BENCH FAIL test=reset_ack t=6507.447 ns: read of CTRL with a core reset 3.95 ns before the timed acknowledge, 0.226 ns after a core_clk edge returns 00000041, expected 000000f1
   BENCH FAIL test=registers t=4775.447 ns: CTRL write acknowledged at reg_clk edge 1 of a core reset held over edges 1 to 4 (offset 16 ns)

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Writes pending at the reset and acknowledged inside it
     - 31 of 31
     - 0 of 31
   * - Pending writes that read back 0x41 after the reset
     - 0 of 31
     - 31 of 31
   * - Pending reads that return the value after the reset (0xF1)
     - 0 of 32
     - 32 of 32
   * - ``reset_ack``
     - BENCH FAIL, stopped after 12 errors (189 in the uncapped copy)
     - BENCH PASS
   * - ``registers``
     - BENCH FAIL, stopped after 12 errors
     - BENCH PASS
   * - Other eleven runs
     - BENCH PASS
     - BENCH PASS, same figures (``workload`` 559, ``hotbank`` 558)

One write of the 32 was acknowledged before its reset in both runs, since the repeated access
came back an edge earlier than the timed one. The 11 ps drift of the repeat is the likely reason,
but it was not traced. The bench checks such a write as acknowledged, so ``CTRL`` must keep the
reset value. The ``registers`` run takes about 2.2 s longer (5.4 s against
3.2 s under load).

Other checks on the fix:

* ``signoff run signoff/lti_top.toml --only design,bench``: both pass (bench 16 of 16 items), with
  the figures unchanged.
* ``signoff run signoff/lti_top.toml --only crossings``: ``PASS crossings 8 of 8 items passed``,
  with ``u_csr.done`` into ``u_reg_port.u_done_sync.meta`` under the listed synchronizer. The check
  reads the top's routed database, which this build did not have, so it was given a database made
  from the synthesized netlist alone (partition abstracts written from their placed databases).
* ``make xcheck``: ``XCHECK PASS``.

Not checked
-----------

* A core reset that asserts within a setup time of a ``reg_clk`` edge can leave ``csr_ack``'s flop
  metastable, as the register port reset can. Simulation without delays cannot show it, and the
  crossing check does not judge reset assertion.
* No gate-level run of the sweep was made, and no level was laid out again. The crossing check ran
  on the synthesized top, not on a routed one.
