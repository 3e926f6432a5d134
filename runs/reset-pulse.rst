One-cycle core reset
====================

A core reset pulse that covers exactly one rising edge of ``clk`` is allowed
(integration notes, section Resets). With release 2.0's candidate RTL such a
pulse could leave a dropped remote request answered after the reset, and
the link then hung. This record gives the failing case, the bench test that
shows it, the fix, and the layout pass at both grades that followed.

The failing case
----------------

A remote ATOMIC (ADD, 8 bytes) from socket 2 arrives at an endpoint whose
``SOCKET_ID`` is 3. Six cycles later ``rst_n`` is low for one cycle at the
pin. The bank's answer is on lane R, granted by the top's response station,
in the one cycle in which the synchronized core reset holds every level.

- The valid flops that capture the response lanes at ``u_link``'s pins
  (``lrsp_input_valid`` and ``rrsp_input_valid``) had no reset. The station
  still held the grant that it took at the edge before the reset cycle, so
  at the edge that ends the reset the lane R valid flop loaded a 1, and
  ``u_link`` left reset at the same edge.
- The answer then entered the lane R queue and was sent as a response packet
  with the new own epoch, ahead of the reset notices. Taking it decremented
  the in-flight count from 0 (``in_flight_underflow``), which wrapped to 127
  (``in_flight_overflow``), and returned a fifth lane R credit
  (``rrsp_credit_limit``).
- The ACK to each peer's NOTICE waits for the in-flight count to reach zero,
  so no NOTICE was acknowledged and every peer waited for ever.

Lane L had the same fault: a local answer to a dropped request could write a
reorder-buffer entry after the reset.

The test
--------

The bench's ``reset_pulse`` run (in the group
``+test=reset_core,reset_stale,sweep_sockets,wrong_source,reset_pulse``)
sweeps a one-cycle ``rst_n`` pulse over the 12 cycles after a remote read, a
remote atomic, or both from two sockets to two banks, reach the endpoint.
Each of the 36 cases starts from an idle link. After each pulse it checks
that no dropped request is answered, that the peers' three NOTICEs are
acknowledged and every credit comes back, and then runs traffic to and from
every socket, with an exact count of transmit credits under back-pressure.
It also fails if a sweep never sees both a dropped and an answered request,
so that the window follows later changes of latency.

On the RTL before the fix it failed at offset 4 in every sweep, in the
four-state simulator and in Verilator, with the RTL's assertions and without
them (``--no-assert``):

::

  ERROR cycle 2322: endpoint: response to socket 1 tag 0, which it has not taken since its reset
  ERROR cycle 2598: reset pulse 4 cycles after a remote read: the endpoint acknowledged 0 of the 3 NOTICEs sent to it after its reset
  BENCH FAIL: 10 errors in test reset_pulse

With the fix it passes, and every other run of the bench still passes in
both simulators (12 of 12 runs, 17.6 s). The answers seen before the reset
at offsets 0 to 11 were ``000000111111`` for the read and for the atomic,
and ``000000122222`` for both.

The bench does not catch the lane L side. A local AXI5 read in place of the
remote read left a stale lane L answer in ``u_link`` in the first cycle
after the reset on the old RTL, seen by a probe inside the design, but the
bench's own checks reported nothing, because the reorder-buffer entry that
it writes is allocated again before the AXI5 master can see it.

The fix
-------

Both valid flops now have the partition's synchronous reset, so the edge
that ends a reset of any length loads 0 into them. The payload flops beside
them keep loading every cycle without a reset. The audit of every flop
without a reset in the three levels (Yosys after ``proc`` and ``opt_dff``)
found no other one that holds a valid, a credit or a count: the rest hold
payloads qualified by a reset valid, or counts cleared on allocation.

Layout pass at 941 ps
---------------------

The fix changes one gate at each of the two valid flops, but the link was
laid out again, and the top on its new views. On that first layout the top
failed sign-off hold (-3.2 ps at FF) and flat timing failed both ways:

.. list-table:: First layout of the fixed RTL, 941 ps (trial builds)
   :header-rows: 1

   * - Check
     - Result
     - Worst path
   * - top sign-off, setup / hold
     - +13.1 / -3.2 ps
     - ``axi_rready`` into ``u_link`` at FF
   * - flat, func setup SS
     - -0.1 ps
     - ``axi_rready`` to ``u_link/u_rob.axi_rdata[249]``
   * - flat, func hold FF
     - -2.3 ps
     - ``axi_rready`` to ``u_link/u_rob.r_skid_valid``

``axi_rready`` selects between held and taken data at the 256 R data
registers, so its paths bound the top's setup. In the new link layout, the
registers at the ends of its short paths (``r_skid_valid``, ``axi_rvalid``)
were clocked 34 ps after the link's mean at FF, so the view asked 131 ps of
hold at the pin. The link met its own 10 ps hold budget with 22 ps to spare,
but the top had to pad the port net itself (a BUFx4, 16 ps at FF and 34 ps
at SS), and that buffer sat on every R data path too.

The link now repairs hold with the AXI5 handshake inputs (``axi_rready``,
``axi_bready`` and the three address and write valids) arriving 25 ps
sooner than their budget gives (``port_hold_guard`` in the link's settings,
applied during each hold repair and taken off after it). Each late-clocked
end gets its own buffer where its setup allows, and the top no longer pads
the port net.

The first trial with the guard read flat func setup +19.6 ps and hold
+2.1 ps, and sign-off slack +33.3 / +10.3 ps at the top, but its top had been
synthesized against the link's first views, since that trial skipped the
top's synthesis. The clean build below synthesizes every level from the
committed sources.

.. list-table:: 941 ps: first layout (trial build) and make signoff of a clean clone of commit 0ded6e0
   :header-rows: 1

   * - Check
     - First layout
     - With the guard, make signoff
   * - link sign-off, setup / hold
     - +28.0 / +15.2 ps
     - +25.8 / +10.8 ps, SIGNOFF PASS
   * - top sign-off, setup / hold
     - +13.1 / -3.2 ps
     - +23.2 / +8.2 ps, every check but levels passes
   * - flat, func setup SS / hold FF
     - -0.1 / -2.3 ps
     - +12.4 / +12.1 ps
   * - the top's mean against the block's, SS / FF
     - -1.8 / +0.9 ps
     - +2.7 / +3.6 ps
   * - cells as placed, hold buffers
     - not counted
     - 148,315, 5,498
   * - link power, top power with the partitions
     - not run
     - 21.43 mW, 109.80 mW

Layout pass at 833 ps
---------------------

With the same guard on all five inputs, the link at 833 ps ended its routed
repair with 0.5 ps of setup (``axi_arvalid`` to the AR buffer's count), and
the trial's flat timing failed func setup by 2.9 ps at SS on
``axi_araddr[23]`` into the AR buffer, whose gated clock comes late and whose
inputs carry six hold buffers in the link and one at the top (that trial's
top was also synthesized against older link views). At 833 ps the guard now
covers only the two ready inputs, and the link's routed repair ends with
+10.1 ps of setup. In the clean build flat timing meets every path: func
setup +0.8 ps at SS (``axi_araddr[14]`` into the AR buffer), hold +4.2 ps at
FF, the top's mean 0.6 ps before the block's at SS and 1.8 ps after at FF.

The 833 ps make signoff of the same commit is recorded in
``runs/grade-1200/``.

What was not run or not kept
----------------------------

- Holding every partition's reset for two cycles would also have closed the
  case, for every level at once, but it lengthens the reset of each level by
  a cycle and leaves the RTL depending on the reset's length. It was not
  tried.
- The lane L side of the fix has no bench test (above).
- The bank's sign-off in the 941 ps clean run, made while two other
  layouts ran, failed its mutant goal on mutant 15, whose proof sign-off gave
  up after 14 CPU seconds. The 833 ps run, on a quiet machine, set it aside.
  The bank's RTL and layout are release 1.3's; ``make idle-mutant`` proves
  the mutant equal to the RTL.
