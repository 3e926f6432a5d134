Speed grade
===========

The 833 ps grade (1.2 GHz) is built from the same RTL and scripts as the
941 ps grade, with ``GRADE=1200`` on make's command line and its own build
folder. The chip's port budgets stay as they are in ps (flit 376, AXI5 470,
AXI4-Lite 847), so the top keeps 457, 363 and 819 ps of the cycle at its
ports. Each partition keeps its own share of the cycle behind and ahead of
its pins in ps (bank requests 268 ps, bank outputs 228 ps, link requests
308 ps, credits and configuration 278 ps, responses 258 ps), and the top's
spans take the rest, 108 ps less than at 941 ps.

The first trial ran release 1.3's RTL and scripts at 833 ps: each partition
to its final layout and timing views, and the top through global route on
those views. The tables give the worst setup path to each endpoint at SS in
the flow's timer on the global routes (``setup_paths.rpt`` of each grt
stage), classed by ``scripts/path_classes.py``. Stages count every cell on
the data path and buffers the buffers and inverters among them. From the
third trial on, the router's table of failing paths (``setup_split.tsv``)
splits each worst path into logic, repeaters and wire, and gives what the
best wires would take.

Path classes of release 1.3 at 833 ps
-------------------------------------

.. list-table:: Trial T1 at global route, SS: worst path of each class
   :header-rows: 1

   * - Level and class
     - Failing ends
     - Worst (ps)
     - Stages
     - Worst path and what it spends
   * - bank, lock lookup and accept
     - 0
     - +28.7
     - 16 (3 buffers)
     - ``u_lock_table.row[5][1]`` to SRAM 0's enable, 393 ps of logic and
       56 ps of wire (T5, same bank)
   * - bank, atomic unit
     - 0
     - +32.1
     - 23 (2 buffers)
     - ``u_atomic.byte_mask_q[5]`` to ``u_scheduler.write_back[246]``,
       on the final layout of T5 (not among the 2,000 worst ends at global
       route)
   * - bank, SRAM read and write
     - 0
     - +275.0 (read), +33.1 (address and enable)
     - 4
     - SRAM 0 to ``u_atomic.old_lane[33]``; the writes are the accept
       decision's paths above
   * - link, AXI5 ports
     - 8
     - -30.9
     - 8 (4 buffers)
     - ``axi_rready`` to the clock gate of the R return's stage-1
       registers, which is clocked 152 ps before the mean flop arrival
   * - link, reorder buffer fill
     - 4
     - -18.9
     - 21 (8 buffers)
     - ``u_flit_rx.response_read[2]`` to the write enable of ROB RAM 3
   * - link, AXI5 write valid
     - 1
     - -5.9
     - 7
     - ``axi_wvalid`` to ``u_w_buffer.count[1]`` through an XNOR2xp5
       SLVT cell with a 162 ps slew
   * - link, crossbar and flit ports
     - 0
     - +12.1, +19.9
     - 3
     - port registers to ``lreq_bank[0]`` and ``flit_tx_data[114]``
   * - top, AXI5 ports
     - 3
     - -73.7
     - 3 (2 buffers)
     - ``axi_rready`` to ``u_link``: port and hold buffers 49 ps, the
       link's view 22.3 ps after its clock pin; ``axi_wvalid`` -24.4 ps
       (view 43.4 ps), ``axi_bready`` -5.2 ps
   * - top, spine span to bank 3
     - 1
     - -22.9
     - 9 (7 buffers)
     - ``u_req_arb.lane_r_data[87]`` to ``u_bank3/req_data[87]``, with an
       INVxp67 SLVT repeater and slews to 143 ps; the bank's view asks
       126.9 ps after its clock pin
   * - top, spine spans to banks 0 to 2
     - 0
     - +17.0 and more
     - 7
     - request lanes to ``u_bank0``
   * - top, register interface
     - 0
     - +146.6
     - 8
     - ``scan_in[23]`` to ``u_csr.aw_word_q[0]`` (functional mode)
   * - top, scan enable
     - 0
     - not among the worst
     - 
     - held at 0 in functional mode; its shift-mode paths are timed by
       sign-off's ``scan_shift`` mode

The bank meets 833 ps with its release 1.3 layout settings, and its lock
lookup and accept decision keeps 28.7 ps at global route and 33.1 ps on the
final layout with no SLVT (0.0% of its cells). The failing classes are the
AXI5 handshakes into ``u_link`` at both levels, the link's reorder buffer
fill, and one request span at the top.

Causes and fixes
----------------

- AXI5 handshakes. ``axi_rready`` reached the reorder buffer's read enables
  and the clock gates of the stage-1 registers through the R return's move
  logic, and those gates are clocked early. ``axi_wvalid`` reached the write
  buffer's storage enables behind their clock gates, and ``axi_bready`` the B
  pointer step. The link now has skid registers on R and B, so that a ready
  loads only registers, and its AW, W and AR buffers write their free slot
  every cycle, so that a valid reaches only pointers and counts (design
  review DR-28). In trial T3 the link's global route went from -30.9 to
  +10.3 ps, the fill path recovered with it (+23.2 ps), and the top's AXI5
  ports went to +0.4 ps. Flat timing still read the AXI5 inputs short
  (T5: ``axi_arvalid`` -6.1 ps at 833 ps, T7: ``axi_rready`` -0.4 ps at
  941 ps), through six cells from the port pin to the R registers and the
  count adders, so each R, B and count register now takes its next value
  from a multiplexer that the ready or valid selects last (T9).
- AXI5 and flit budgets of the link. The link left the top 23 ps for its
  AXI5 port buffer and wire, which took 48 ps at SS on the 833 ps layouts,
  so the link's own timing kept slack that flat timing did not have, and
  its hold repair padded those paths with it: in T9 two hold buffers took
  79 ps of ``axi_rready``'s path to the R registers (flat -12.2 ps). The
  link now leaves 532 ps outside its AXI5 inputs (was 505) and takes them
  to come at least 10 ps after its mean clock arrival (the top's port path
  took 12.6 to 25 ps at FF). Its gated flit transmit registers launched
  118 ps after the block's reference register in flat timing, and the
  top's port paths from them missed by 9 ps at 833 ps (T11c), so the flit
  outputs leave 440 ps outside (was 416). Flat timing at 833 ps then met
  every path (T12, design review DR-29).
- Fractional-drive SLVT cells. Freeing SLVT for a second repair pass also
  freed the SLVT cells with fractional drive (``*xp*``), which the
  platform bars. Repair had put INVxp67 and XNOR2xp5 SLVT cells with 140 to
  160 ps slews on the top's spans and the link's AXI5 paths. They stay
  barred now (T4).
- Spine response lanes. With the AXI5 paths fixed, the worst top path in T3
  was the response lane from station 3's grant register to
  ``u_link/rrsp_data[189]`` (-18.3 ps at global route): 155 ps of logic,
  166 ps of repeaters and 312 ps of wire over 496 um, where the best wires
  would take 166 ps. It met after detailed routing in every later trial
  (sign-off +8.3 ps in T4), and no stage was added.
- Placement estimate of the spans. The spine nets carry the layer range M4
  to M7, and the placement estimate gives such a net the mean of the
  range's layer values, about 17 ohm/um, where global routes and
  extraction read 26 to 29 ohm/um; capacitance matches. The kit's signal
  wire value (32.3 ohm/um) is not used, since the extraction rules are in
  force. The estimate was thus optimistic, not pessimistic, and the worst
  spine ends read 178 ps better at placement than on the global route. With
  the range's resistance scaled by 1.65 at placement (trial T6), the
  global route started at -11.6 ps instead of -99.8 ps, but the tree and
  route stages then ended at -139.4 ps on the bank-3 request spans, with
  464 ps in repeaters and 2,400 more top cells. It was not kept.
- Clock feed of ``u_link``. Sign-off's extraction read the top's 136 um M6
  run to ``u_link``'s clock pin as one segment, 16.5 ps later at FF than
  the router did. With every clock net over 100 um repaired after the tree
  (eight nets), the gap between the flow's final hold at FF and sign-off's
  went from 4.1 ps to sign-off reading 2.3 ps better than the flow at 833 ps
  (T4 to T5), but flat timing then read the register outputs
  (``csr_rdata``) 21.5 ps short in ``scan_shift`` at FF at 941 ps (T11a),
  where the same tree without the repair read +1.6 ps (T11b). The repair
  was not kept, and the top's margins still cover the gap.
- Link hold buffers. The flops behind the link's inputs need their hold
  buffers: on the 941 ps layout the flit receive registers need 39.8 ps at
  FF and the write buffer 35.9 ps. Of the flit registers' 39.2 ps, 29.7 ps
  come from the 5% derates on both clock paths of a port path (the 178 ps
  tree inside the link gets no common-path credit), 8 ps from the hold
  uncertainty, 7.9 ps from the library's hold time at a 20 to 23 ps clock
  slew, 5 ps from the -5 ps input budget and 3.5 ps from the late gated
  branch, less 14.9 ps of path from the pin. The router's default hold
  repair also padded ends that met, 26 ps past the 10 ps margin. The link
  now pads only the ends that miss 16 ps (trial T7), which keeps flat hold
  above 9 ps, and its hold buffers fell from 5,390 to 4,248 at 941 ps.
  Clocking the port capture registers' gates earlier would remove more
  (about 880 buffers for a 15 ps lead, estimated) and was not tried.
- Top hold margins. With the link padding only its misses, the top's tree
  and routed repairs aim 5 ps lower (11 and 13 ps, trial T8): the top's
  hold buffers fell from 1,881 to 1,410 at 941 ps, with sign-off hold
  +7.7 ps and flat hold +9.2 ps at FF. The shift paths keep 15 ps, since at
  10 ps flat timing read the register inputs 6.8 ps short at FF at 833 ps
  (T9). The routed repair's 6 ps port guard left a 35 ps hold buffer on
  ``axi_rready``, the worst setup path at 941 ps (sign-off +5.8 ps, flat
  +3.0 ps, T13); without it they read +18.9 and +18.3 ps (T14), with the
  13 ps margin covering the 4.8 ps gap that the guard was for.
- SLVT at placement. One 941 ps top (T12) freed SLVT at placement after a
  response span read -95 ps on the estimates, and ended placement with 31%
  SLVT, over the cap. Cells with slack to spare on the global routes now go
  back to LVT there already, as the ECO stage does (2.4% in T13).

Trials
------

Slacks are sign-off's (setup at SS, hold at FF), with flat timing's where
it was run. Cells and hold buffers are ``make cell-classes`` over the block.

.. list-table:: Trial builds
   :header-rows: 1

   * - Run
     - Period
     - Bank / link / top setup (ps)
     - Bank / link / top hold (ps)
     - Flat setup SS / hold FF (ps)
     - Cells, hold buffers
   * - T1, release 1.3's RTL and scripts
     - 833
     - global route +28.7 / -30.9 / -73.7
     - not read
     - not run
     - not counted
   * - T3, skid registers and free-slot writes in the link
     - 833
     - global route +28.7 / +10.3 / -18.3
     - not read
     - not run
     - not counted
   * - T4, fractional-drive SLVT barred
     - 833
     - +40.3 / +7.1 / +8.3
     - +13.0 / +10.4 / +12.6
     - not run
     - not counted
   * - T5, clock nets over 100 um repaired
     - 833
     - T4's partitions / +4.8
     - T4's partitions / +8.9
     - -6.1 (``axi_arvalid``) / +10.6
     - 153,794, 7,106
   * - d1, the tree of T5
     - 941
     - +30.3 / +32.8 / +8.5
     - +12.2 / +13.9 / +13.9
     - not run
     - 152,146, 8,004
   * - T6, spine resistance scaled at placement
     - 833
     - flow -139.4 at the top
     - not read
     - not run
     - 156,237, 7,661
   * - T7, d1 and the link padding only misses at 16 ps
     - 941
     - d1's bank / +59.0 / +10.3
     - d1's bank / +14.9 / +10.8
     - -0.4 (``axi_rready``) / +11.9
     - 150,320, 7,437
   * - T8, T7 and the top's margins 5 ps lower
     - 941
     - T7's partitions / +13.8
     - T7's partitions / +7.7
     - +7.7 / +9.2
     - 149,401, 6,966
   * - T9, multiplexers selected last by ready and valid, T8's settings
     - 833
     - not read / not read / flow +3.5
     - not read
     - -12.2 (``axi_rready``) / +7.9; shift hold -6.8
     - 153,736, 6,365
   * - T10, AXI5 inputs held 10 ps, shift margin back to 15 ps
     - 941 and 833
     - not read
     - not read
     - 941: +3.7 / -1.1, shift -28.9; 833: -5.0 / +0.5
     - 148,770, 6,282 (941); 154,481, 6,254 (833)
   * - T11a and T11b, T10 with release 1.3's top margins, or without the clock net repair
     - 941
     - not read
     - not read
     - T11a +3.6 / -1.6, shift -21.5; T11b +1.7 / +6.0, shift +1.6
     - 149,060 (T11a); 148,306 (T11b)
   * - T11c, T10 with the link's AXI5 inputs at 532 ps
     - 833
     - not read
     - not read
     - -9.0 (``flit_tx_data``) / +12.5, shift -19.2
     - not counted
   * - T12, T11b with T11c's AXI5 budget and flit outputs at 440 ps
     - 941 and 833
     - 941: stopped at placement (31% SLVT); 833: not read
     - not read
     - 833: +2.9 / +6.1, shift +6.1
     - not counted
   * - T13, T12 with SLVT recovered at placement
     - 941 and 833
     - 941: +30.3 / +41.5 / +5.8; 833: +40.3 / +13.7 / +11.8
     - 941: +12.2 / +13.9 / +8.1; 833: +13.0 / +14.9 / +4.0
     - 941: +3.0 / +11.7; 833: +2.9 / +6.1
     - 148,291 (941); 152,890 (833)
   * - T14, T13 without the routed repair's port guard (release candidate)
     - 941 and 833
     - 941: +30.3 / +41.5 / +18.9; 833: +40.3 / +13.7 / +11.7
     - 941: +12.2 / +13.9 / +8.1; 833: +13.0 / +14.9 / +4.0
     - 941: +18.3 / +6.9, shift +6.9; 833: +2.7 / +11.6, shift +6.8
     - 148,014, 5,301 (941); 152,705, 5,273 (833)

   * - T15, T14 with the partitions in release 1.0's outlines
     - 941 and 833
     - not read
     - 833 link: hold -0.7 ps in ``scan_shift`` at FF (stopped release run)
     - 941: -2.4 / -2.2, the top's mean 12.2 and 16.5 ps off; 833: +3.6 / +0.9
     - 148,590 (941); 151,129 (833)
   * - T16, T15 with the link's shift paths repaired to 8 ps (commit 8b30ea8)
     - 941 and 833
     - link: 941 +34.2, 833 +24.6
     - link: 941 +9.2, 833 +12.2
     - 941: +3.3 / +6.8, shift +6.8; 833: +4.3 / +6.4, shift +6.4
     - 147,399, 5,828 (941); 151,400, 5,211 (833)

The bank's layout is the same in every trial of a grade, and the link's from
T13 on. Every trial's setup and hold met at each level in sign-off where
they were read; the flow's final slacks are in the stage logs of the builds.

Not done
--------

- The clock gates of the link's port capture registers were not moved
  earlier in the tree, which would take about 880 more hold buffers at
  941 ps (estimate), and the long clock run to ``u_link`` was left as it
  was (see above).
- The placement estimate of the spine was not changed (trial T6).
- No spine stage was added: the 833 ps grade keeps release 1.3's latency
  of 7 cycles.
- In T15 the 941 ps top's tree left the banks 12 to 20 ps late at SS and 16
  to 24 ps early at FF against the top's own registers, which no sizing of
  their feed buffers can mend at both corners; T16 came out within 5 ps.
  The cause was not found, and the top's timing still moves with each
  change of the link's views.
