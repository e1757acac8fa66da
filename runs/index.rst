Runs
====

Every run that decided something has a record in this folder. Setup is at
the slow corner (SS, 0.63 V, 100 C) in the functional mode, and hold at SS and
FF. Up to the clock tree the clocks are ideal and the parasitics estimated
from placement; later figures name their stage, and "sign-off" marks those of
``signoff``'s own extraction. The SRAM timing rests on typical-only Liberty
with a 10% derate, so every slack that involves an SRAM is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold SS / FF (ps)
     - Overflow
     - DRC
     - Cells, std cell area
   * - P1
     - slice
     - first slice RTL
     - placement
     - -58.5
     - -8,219
     - not read
     - not routed
     - not routed
     - 34,078 synthesized
   * - P2
     - slice
     - multiply-add before the rework
     - placement, repair
     - -4.6
     - -86
     - +12.0 / -0.1
     - not routed
     - not routed
     - 35,432, 4,998 um2
   * - P3
     - slice
     - multiply-add after the rework
     - placement, repair
     - +40.4
     - 0
     - +12.0 / 0.0
     - not routed
     - not routed
     - 33,909, 4,834 um2
   * - P4
     - slice
     - as P3
     - clock tree
     - failed (RSZ-0060 after 7,517 hold buffers)
     -
     -
     -
     -
     -
   * - T1
     - top
     - first top RTL, slice views from placement
     - placement, repair
     - -254.4
     - -385,000
     - +13.3 / +0.9
     - not routed
     - not routed
     - 29,057, 4,255 um2
   * - T3
     - top
     - datapath with admission rework
     - placement, repair
     - -275.7
     - -443,251
     - +13.3 / +0.7
     - not routed
     - not routed
     - 30,102, 4,405 um2

   * - P5
     - slice
     - commit ac062e9
     - placement, repair
     - +43.1
     - 0
     - +12.8 / +0.5
     - not routed
     - not routed
     - 34,036, 4,841 um2
   * - T4
     - top
     - commit ac062e9, AXI output stages, slice views from P5
     - placement, repair
     - -4.3
     - -10.5
     - +13.6 / +1.0
     - not routed
     - not routed
     - 30,455, 4,482 um2

   * - P6
     - slice
     - commit 393f8d0, final outline
     - clock tree
     - -109.5
     - not read
     - +7.3 (margin 10) / not read
     - 14 gcells (25% reserve)
     - not routed
     - 53.0% placed
   * - P7
     - slice
     - commit a3ef6da
     - global route
     - -95.6
     - -1,427
     - -84.2
     - 0
     - not routed
     - as P6
   * - P8
     - slice
     - commit e679d8e (frozen RTL)
     - global route
     - -292.1
     - -79,223
     - -294.5
     - 0
     - not routed
     - as P6
   * - P9
     - slice
     - as P8, leaves of 20 within 20 um
     - detailed route, failed (DRT-0255, SRAM row off the M4 tracks)
     - -305.3
     - -27,491
     - -235.3
     - 0
     - not routed
     - as P6
   * - P10
     - slice
     - as P8, SRAM clock buffers, rows on tracks
     - global route, failed (GRT-0116)
     - +0.5 after the tree
     - 0
     - within margin after the tree
     - 34 in 8 gcells
     - not routed
     - 57.3% after the tree
   * - T5
     - top
     - commit e679d8e, views of P6
     - placement
     - not recorded
     - not recorded
     - not recorded
     - not routed
     - not routed
     - own region 52.6%
   * - T6
     - top
     - as T5, views of P9 from global route
     - clock tree, trial
     - -184 before repair
     - not recorded
     - not recorded
     - not routed
     - not routed
     - as T5

   * - P11
     - slice
     - commit e679d8e (frozen RTL), strips held to 45%, pins inside the die
     - GDS, sign-off
     - -90.7 (sign-off, SS)
     - -8,909 (sign-off)
     - hold -10.3 / -63.3 (sign-off)
     - 0
     - 0 (sign-off drc and routing pass)
     - 54.2% placed, 5,555 um2 cells
   * - T7
     - top
     - commit e679d8e, slice views from P11's global route
     - global route, stopped
     - -38.1 after the tree
     - -1,326
     - within margin after the tree
     - over 10,000 gcells
     - not routed
     - own region 52.9%
   * - T8
     - top
     - as T7, rows cut 1 um, spine held to 20%
     - global route, stopped
     - -4.2 after the tree
     - -1,290
     - -0.3 after the tree
     - over 10,000 gcells (center)
     - not routed
     - as T7
   * - T9
     - top
     - as T8, trial fence of the staging logic
     - global placement, failed (GPL-0305)
     - -
     - -
     - -
     - -
     - -
     - -
   * - T10
     - top
     - commit 16a224d (selects per channel and side, skid gate), T8 widths
     - clock tree, stopped in hold repair
     - -7.3 placed, -49.1 after the tree
     - -1,591 placed
     - -76.3 after 5,560 iterations (5,202 endpoints at the start)
     - 0 (probe of the placement)
     - not routed
     - own region 52.1%, center 63.6%
   * - T11
     - top
     - as T10, 8 um end strips
     - placement, probe
     - not recorded
     - not recorded
     - not recorded
     - 0 (probe of the placement)
     - not routed
     - not recorded
   * - T12
     - top
     - as T10, probes of the SRAM clock buffer
     - clock tree, no repair
     - -205.5 before repair
     - -64,661 before repair
     - -193.7 FF before repair
     - -
     - -
     - -
   * - T14
     - top
     - commit 7fd7ffd, SRAM clock buffer beside its leaf, no hold repair
     - GDS, sign-off
     - -1,061.1 (sign-off, SS)
     - -1,697,000 (sign-off)
     - -475.6 / -425.2 (sign-off), not repaired
     - 0
     - 0 after detailed routing (sign-off routing passes)
     - own region 53.2% after global routing, 4,816 um2 cells
   * - P12
     - slice
     - ECO on P11 (``make -f flow/flow.mk eco-slice``)
     - ECO routing, stopped (DRT-1231)
     - +5.5 estimated after repair
     - 0 estimated
     - +31.4 / -7.0 estimated
     - -
     - 1,803 after the second pass (P12b)
     - -
   * - P12c
     - slice
     - ECO on P11, wires cleared where they meet a pin away from its access point
     - GDS, partial sign-off
     - -32.0 (sign-off, SS, 116 nets open)
     - -190 (sign-off)
     - not read / -12.4 (sign-off)
     - -
     - 0 after detailed routing, 116 nets without guides left open (LVS fails)
     - -
   * - P12d
     - slice
     - as P12c, with a plain global route after the edits
     - GDS, partial sign-off (no DRC)
     - -537.2 (sign-off, SS)
     - -27,260 (sign-off)
     - not read / -44.5 (sign-off)
     - -
     - 0 after detailed routing, one net open (LVS fails)
     - -
   * - T15a
     - top
     - T14's placement, macro groups 20 um, tree buffers every 60 um
     - global route, no repair
     - -644.3 (global route)
     - -990,145
     - not read
     - 0 after 30 passes
     - not routed
     - -
   * - T15c
     - top
     - as T15a, leaf clusters 20 um
     - global route, no repair
     - -698.6 (global route)
     - -409,793
     - -477.8 at SS (global route)
     - 0
     - not routed
     - -
   * - T16a
     - top
     - as T15c, a clock buffer for each region between the SRAM columns
     - global route, no repair
     - -458.9 (global route)
     - -224,276
     - not read
     - 0
     - not routed
     - -
   * - T16b
     - top
     - T15's placement, regions, clock gate clones, SRAMs from their region
     - global route, stopped
     - -60.3 after the tree's repair
     - -24,020 after the tree's repair
     - not read
     - 49 to 76 gcells after four rounds of passes
     - not routed
     - -
   * - T15
     - top
     - commit a5d74d8, T15c's tree, new grid, repair after global routing
     - global route; detailed routing stopped twice (stalled, then killed for memory)
     - -143.5 (global route, after repair)
     - -10,116 (global route)
     - -142.2 at SS (global route), not repaired
     - 0 after 30 passes and one dropped NDR
     - 84 after 14 passes before the trim
     - own region, not read
   * - P12e
     - slice
     - as P12d, the base guides put back on every old net
     - GDS, partial sign-off (no DRC)
     - -461.2 (sign-off, SS)
     - -19,180 (sign-off)
     - not read / -27.6 (sign-off)
     - -
     - 0 after detailed routing, one net open (LVS fails)
     - -
   * - P12f
     - slice
     - ECO on P11, new nets estimated from placement, HB cells for hold only (``eco-slice-edit``)
     - edit phase and global route, no detailed routing
     - +0.7 (ECO session); -199.9 with the changed nets on global-route estimates
     - -7,523 (global-route estimates)
     - +31.4 / -5.4 (ECO session)
     - -
     - not routed
     - -
   * - T18
     - top
     - commit 3c95020, T15's flow rebuilt, signal nets over 120 um buffered after the tree, hold repaired
     - global route, stopped in its fifth round
     - +0.05 after the tree (placement parasitics)
     - -
     - not read / +9.3 after the tree
     - 67 to 139 gcells after each round of 30 passes, four clock rules dropped
     - not routed
     - -
   * - T18b
     - top
     - commit 50405d5, T18's tree, clock rules off, global routing may end with overflow
     - global route and repair, stopped on EST-0005 before writing its database
     - -240.4 (global route, after setup repair, 1,027 endpoints)
     - -38,884 (global route, repair log)
     - -40.3 after hold repair (repair log)
     - 142 tracks, at most 3 in a gcell
     - not routed
     - -
   * - T18c
     - top
     - commit 169cab2, T18b's tree and stage, antenna repair skipped
     - global route and repair, stopped in its hold repair (a repeat of T18b)
     - -336.3 before setup repair, as T18b
     - -103,435 before setup repair (repair log)
     - not read
     - 142 tracks, at most 3 in a gcell
     - not routed
     - -
   * - T18d
     - top
     - commit 570ac09, T18c with resistance-aware global routing for the worst 10% of nets
     - GDS, sign-off (layout run and decks run)
     - -1,131.4 (sign-off, SS); -40.0 at global route after setup repair (4 endpoints)
     - -41,330 (sign-off, 659 endpoints)
     - passes at SS / -24.2 at FF (sign-off, 38 endpoints)
     - 139 tracks, at most 3 in a gcell
     - 0 after detailed routing; sign-off DRC and LVS pass
     - 5,426 um2 cells (sign-off)
   * - T19
     - top
     - commit 2d10086 with XFB_ATTR_PIN_TRACKS = 8, T18d's flow from the floorplan with the attribute pins four times as far apart
     - global route and repair
     - -27.0 after the tree (placement parasitics); -154.8 at global route after setup repair (1,656 endpoints)
     - -94,070 at global route after setup repair (repair log)
     - -6.0 after hold repair (repair log)
     - 5 tracks, at most 1 in a gcell
     - not routed
     - -
   * - T20
     - top
     - commit 828af44, ECO on T18d's routed database (``make -f flow/flow.mk eco-top``): delay cells on long wires swapped to buffers, slew, setup and hold repaired on sign-off parasitics
     - ECO session and global route; detailed routing stopped on DRT-0206 (a second attempt, identical pass for pass, stopped by hand before it)
     - -87.0 in the ECO session before legalization, -63.0 after it; -967.8 on the ECO's fresh global route
     - -832 after legalization (ECO session)
     - not read / -30.9 after legalization (ECO session)
     - -
     - 355 after the fourth pass, then DRT-0206 on attr_data[244]
     - -
   * - P13
     - slice
     - commit 828af44, P11's tree, global routing with hold on the data legs, registers off trunk nets and resistance-aware layers; detailed routing to 34 passes (commit 456f8e4)
     - GDS and a full sign-off run (not recorded); the routing repair after it stopped on DRT-1231, and its second attempt was stopped by hand in its second pass
     - -7.0 at global route; -72.5 at sign-off (29 endpoints)
     - -21.7 at global route; -466 at sign-off
     - -6.4 at FF at sign-off (6 endpoints)
     - 0
     - 4 markers after 34 passes (one spot on M2, ``u_gather/_18237_`` B1 and B2); sign-off DRC and LVS pass, its routing check fails on the 4
     - 5,491 um2 cells (sign-off)
   * - T20c to T20e
     - top
     - T20 with the ECO's guide rules changed (commits 456f8e4 and after)
     - T20c: DRT-0206 on attr_data[8] after four passes; T20d: the pin guard stopped it (3 pins); T20e: detailed routing stopped by hand in its second pass
     - -967.8 on the ECO's fresh global route
     - -50,169 on the ECO's fresh global route
     - not read
     - -
     - T20c 149 after the fourth pass; T20e 30,042 after the first
     - -
   * - T21
     - top
     - T19's tree, global routing with hold on the data legs (``XFB_HOLD_LEGS=1``)
     - global route and repair, stopped by hand in the stock repair
     - -175.1 in the repair (repair log), from -293.9
     - -80,293 by endpoint in the repair (repair log)
     - not read
     - 16 tracks
     - not routed
     - -
   * - P14
     - slice
     - commit c2e82db, closure ECO on P13's detailed route (``make -f flow/flow.mk eco-close-slice``): the routing repair's move, 7 port buffers, 162 faster and 27 slower flavours, 14 upsized slew drivers
     - ECO session and detailed routing, stopped by hand in its fifteenth pass; a second run with a marker report after each pass, stopped after its seventh
     - +0.7 (ECO session)
     - 0 (ECO session)
     - +30.0 / -4.6 (ECO session)
     - -
     - 753 after the twelfth pass, about 768 from the sixth on, spread over the slice on the ECO's changed nets; two restarts on DRT-1231
     - -
   * - T22
     - top
     - commit c2e82db, T18d with 1,296 flavour swaps (``make -f flow/flow.mk eco-vt-top``), P11's views
     - GDS, sign-off (recorded)
     - -548.3 (sign-off, SS)
     - -11,970 (sign-off)
     - +21.2 / -11.8 (sign-off)
     - T18d's
     - T18d's wires; DRC and LVS pass (sign-off decks)
     - 5,426 um2 own cells (sign-off)
   * - P15
     - slice
     - commit f5778d2 (frozen RTL), P11's placement, the flow of record's tree and global-routing stages
     - global route
     - -15.3
     - -49.9
     - not read / -13.1
     - 0
     - not routed
     - no slew or capacitance miss (global route)
   * - P16
     - slice
     - commit 02823c4 (RTL changes after the freeze), the flow of record from synthesis on a clean clone
     - GDS; sign-off read in part (not recorded)
     - -12.8 (sign-off, SS)
     - -143.2 (sign-off)
     - met / met (sign-off)
     - 0
     - router 0 after 23 passes; sign-off routing, DRC and LVS fail
     - 7,931 um2 placed (54%), no slew or capacitance miss (global route)
   * - T23a
     - top
     - commit 4d1ee1d with the planned clock tree, the pin field eight tracks apart and delay cells on skewed scan links; the builder's double spacing kept on its branch nets
     - global route, stopped by hand after the router dropped a trunk net's rule (GRT-0273)
     - +1.1 after the tree (placement parasitics)
     - -
     - +15.0 at FF after the tree's hold repair (margin)
     - 11 gcells over by one track after 25 passes
     - not routed
     - -
   * - T23b
     - top
     - as T23a, the branch nets on the default rule and the spine branches on the slice trunk
     - global route and repair
     - -39.7 before setup repair (391 endpoints), -17.5 at the stage's end (12 endpoints)
     - -107 at the stage's end
     - +15.0 at FF at the stage's end
     - 0, 24 of 24 trunk nets on their rule
     - not routed
     - 5,346 um2 own cells (stage's report)
   * - T23
     - top
     - as T23b, each SRAM clock pin on a buffer of its own
     - global route and repair
     - -28.0 before setup repair (254 endpoints), +0.5 at the stage's end
     - 0 at the stage's end
     - +15.0 at FF at the stage's end
     - 0, 24 of 24 trunk nets on their rule
     - not routed
     - 5,324 um2 own cells (stage's report)
   * - T24
     - top
     - commit b4bf701, T23's placement with the flow of record's tree and global-routing stages, P11's views written again
     - global route
     - -1.2
     - -1.2
     - not read / +15.1
     - 0
     - not routed
     - 2 slew pins (global route)
   * - T25
     - top
     - commit 7782b16, the flow of record from synthesis on a clean clone, on P16fx's views
     - GDS; full sign-off (not recorded)
     - -2.3 (sign-off, SS)
     - -2.3 (sign-off)
     - -13.6 / met (sign-off)
     - 0
     - router 2 markers after 62 passes; sign-off routing fails on them
     - IR drop 1.27% on VDD; slew, capacitance, port skew and clock-pin slew met
   * - T26
     - top
     - commit 48f6de2 (the trunk at the minimum width with double spacing), T25's placement and views
     - global route
     - -13.6
     - -22.8
     - +7.6 / +15.5
     - 0
     - not routed
     - 24 of 24 trunk nets on their rule
   * - P16fx
     - slice
     - commit 02823c4; P16's router database through the flavour swaps of commit 7782b16 (route extracted in a session of its own), fill and GDS
     - GDS; full sign-off (not recorded)
     - -12.8 (sign-off, SS)
     - -142.6 (sign-off)
     - met / met (sign-off)
     - 0
     - routing, DRC and LVS pass
     - 1,114 swaps; only setup open at sign-off, on ``cfg_addr[0]`` to ``[3]`` and ``cfg_valid``
   * - P16fe
     - slice
     - as P16fx, with the delay cells on setup misses made buffers and their nets routed again in the filler-cell stage
     - stopped in the incremental detailed route
     - not read
     - not read
     - not read
     - not read
     - 181 router violations after two passes, then DRT-1231 on an untouched net
     - 1 delay cell (``input5``) made a buffer
   * - P17
     - slice
     - commit 7782b16 (the flow files of the head of main at this landing), the flow of record from synthesis on a clean clone
     - detailed routing, stopped with the landing
     - -18.4 (global route)
     - -172.0 (global route)
     - not read / -12.8 (global route)
     - 0
     - 8 router markers after 34 passes; the routing repair's route at 74 after 5 passes when stopped
     - no slew or capacitance miss (global route)
   * - P17b
     - slice
     - commit ef1ed84 (P17's flow with BUFx2 as the placer's port buffer)
     - global route
     - -29.4
     - -200.0
     - not read / -23.4
     - 0
     - not routed
     - BUFx2 on 617 inputs and 779 outputs; the hold repair then put HB4xp67 ahead of feedthrough inputs
   * - P18
     - slice
     - commit e4ac2e2 (the configuration write port registered), the flow of record from synthesis on a clean clone
     - detailed routing, stopped after 15 passes
     - -6.1 (global route)
     - -9.9 (global route)
     - met (global route)
     - 0
     - 490 router violations after 15 passes (P16: 30, P17: 122), mostly in two parts of the gather crossbar
     - no slew or capacitance miss (global route)
   * - P18d
     - slice
     - commit 31c3e55 (branch h-density, P18 with a placement density of 0.56), from synthesis on a clean clone
     - detailed routing, stopped with the landing after 7 passes
     - -23.7 (global route)
     - -167.2 (global route)
     - met (global route)
     - 0
     - 2,245 router violations after 7 passes (P18: 1,974)
     - no slew or capacitance miss (global route)
   * - P19
     - slice
     - commit 0446517 (branch h-pad: one free site on each side of the gather crossbar's multiplexer cells in detailed placement), from detailed placement on P18's copied stages, 8 threads
     - detailed routing, stopped after 4 passes for run F1
     - -36.4 (global route)
     - -1,603.3 (global route)
     - met (global route)
     - 0
     - 4,515 router violations after 4 passes (P16: 4,341, P18: 6,109)
     - worst paths from in_valid to u_in/ft_far_in_data
   * - P20
     - slice
     - P19 with two sites (XFB_PAD_SITES=2), 6 threads
     - detailed routing, stopped after 3 passes for run F1
     - +0.7 (global route)
     - 0 (global route)
     - met (global route)
     - 0
     - 16,802 router violations after 3 passes (P18: 18,429)
     - wire length 510,303 um (P18: 515,775 um)
   * - P21
     - slice
     - commit bdaebc5 (branch h-setup: a setup repair after the wire buffers that follow the last hold repair), from P19's clock tree, 2 threads
     - global route
     - -8.8 (global route)
     - -9.4 (global route)
     - not read
     - 0
     - not routed
     - P19 at the same stage: -36.4 ps, -1,603.3 ps in all
   * - T27
     - top
     - commits 9b3efcc to 1976597 (T25's misses fixed, the slew repair's route crash worked round), from synthesis on a clean clone, on P16fx's views
     - GDS; full sign-off (not recorded)
     - +19.5 (sign-off, SS)
     - 0 (sign-off)
     - +6.0 / +13.6 (sign-off)
     - 0
     - no router violation after 22 passes; routing, DRC and LVS pass
     - 6 slew pins over 320 ps at SS (worst 352.0 ps); IR drop 1.19% on VDD, 1.07% on VSS
   * - T28
     - top
     - commit 013ee74 (a 25% slew margin in the repair after the hold repair), as T27, 8 threads
     - GDS; sign-off stopped with the landing after its first checks
     - +17.9 (sign-off, SS)
     - 0 (sign-off)
     - +6.1 / +15.1 (sign-off)
     - 0
     - no router violation after 22 passes
     - the same slew pins as T27 (7 over 320 ps at SS, worst 359.7 ps)
   * - T29
     - top
     - commit d926bf6 (the longest unbuffered signal wire 80 um instead of 120 um), from T28's copied placement at the clock tree, on P16fx's views, 3 threads
     - GDS; sign-off running at the landing (timing reports read, no verdict)
     - -0.3 (global route)
     - -0.3 (global route)
     - not read
     - 0
     - one router marker from pass 22 to 64 (M2 spacing to the staging SRAM u_stage/g_bank[4]); 3 markers left after the routing repair
     - 1,506 wire buffers on 1,486 nets after the tree; wire length 675,334 um (T28: 655,685 um)
   * - F1
     - both
     - commit 152ef00, make signoff FLOW_CORES=12 on a clean clone
     - slice detailed routing, stopped with the landing in pass 33, before the routing repair
     - -36.4 (slice, global route)
     - -1,603.3 (slice, global route)
     - not read
     - 0
     - 5 router violations at pass 32 (pass 15: 37; P16 at pass 14: 30)
     - the slice's stages repeat P19's exactly

   * - F2
     - slice
     - commit ec2bd1c (gather width from xfb_pkg, P21's setup repair), clean clone, 14 threads
     - detailed routing; its routing repair stopped with the landing
     - -8.8 (global route)
     - -9.4 (global route)
     - not read
     - 0
     - 46 markers after 32 passes, 90 after 33; the repair restarted from 3,784 and held 380
     - the stages repeat P21's exactly to global routing
   * - F3
     - slice
     - commit 4dba975 (two free sites beside the crossbar's multiplexers), clean clone, 10 threads; routing repair of 5c94396
     - GDS; full sign-off (recorded)
     - +9.3 (sign-off, SS)
     - 0 (sign-off)
     - +15.5 / -4.1 (sign-off; 5 scan-link endpoints at FF)
     - 0
     - no router violation after 31 passes (3 h 11 min); routing, DRC and LVS pass
     - 36,822 cells, 5,581 um2 of cells, 58.1%; 27.74 mW; IR 2.88 mV VDD, 2.69 mV VSS
   * - F4
     - slice
     - commit 6ca5d96 (global routing keeps 50% of M2 and 40% of M3), from F3's clock tree, 6 threads
     - global route; stopped once F3 had converged
     - +0.6 (global route)
     - not read
     - not read
     - 0
     - not routed
     - M2 demand 121,298 against F3's 154,831; wire 552,471 um against 510,303 um
   * - t1
     - top
     - commit deaee32 (AHB-Lite mend), on F2's clock-tree views, 4 threads
     - detailed routing and routing repair
     - -14.0 (global route)
     - not read
     - +15.2 (global route)
     - 0
     - 2 M2 spacing markers at staging SRAM u_stage/g_bank[4]; 6 after the routing repair
     - trial of the top's flow on the new slice
   * - T30
     - top
     - commit ac2ac4b (AHB-Lite and admission mends), on F2's clock-tree views, 8 threads
     - routed database (GDS merge stopped: the views have no slice GDS)
     - -205.1 (final report, SS)
     - -38,176.8 (final report)
     - +33.4 / +19.2 (final report)
     - 0
     - no router violation after 27 passes
     - 834 of 910 failing endpoints at the staging SRAMs' wd_in pins
   * - T31
     - top
     - commit 42eb46e (per-bank staging write select, gather width mend), on F3's clock-tree views, 4 threads
     - global route, stopped in its extra iterations
     - -101.5 (clock-tree repair)
     - -5,658.7 (clock-tree repair)
     - met (clock-tree repair)
     - overflow in the center, x 350 to 450 um
     - not routed
     - SRAM pins 58 endpoints; scheduler tables, register file decode and slice status worse
   * - T32
     - top
     - commit 970717f (scheduler tables over two stages, command fields without the slice status, register file enables), on F3's clock-tree views, 4 threads
     - global route, in its extra iterations when the session ended; no result kept
     - +0.2 (clock-tree repair)
     - 0 (clock-tree repair)
     - met (clock-tree repair)
     - overflow in the center while running, as T31
     - not routed
     - the clock-tree repair started at -196.5 ps on 534 endpoints
   * - F5
     - slice
     - commit cb198bc (gather width fixed at 8, hold margin 20 ps), clean clone, 10 threads
     - global route, stopped
     - not read
     - not read
     - -28.7 at the clock-tree repair (377 endpoints under 20 ps)
     - not reached
     - not routed
     - margin too wide for the feedthrough registers; record "Slice F5 to F7 and top T33 to T36"
   * - F6
     - slice
     - commit 519ac0c (10 ps, and 20 ps on scan links), F5's placement, 10 threads
     - global route, stopped in extra iterations
     - not read
     - not read
     - 4,235 delay cells on 4,323 scan links at the clock-tree repair
     - extra iterations
     - not routed
     - a scan margin costs thousands of cells for five misses
   * - T33
     - top
     - commit 97f7751 (staging held-data copy in each pin channel), on F7's clock-tree views, 4 threads
     - global route, stopped in its second round of extra iterations
     - -67.3 (clock-tree repair)
     - -1,647.9 (clock-tree repair)
     - +10.6 (clock-tree repair)
     - 9,647 gcells (20,303 tracks) at the 15th extra iteration, 8,602 on the spine at x 190 to 300 um
     - not routed
     - center calmed (957 gcells at x 350 to 450 um); register file drawn along the west spine
   * - T34
     - top
     - T33 with no global placement on the spine under the slices (56fae40), 4 threads
     - detailed placement, DPL-0036
     - not read
     - not read
     - not read
     - not reached
     - not routed
     - global placement ended at 0.193 overflow
   * - T35
     - top
     - T33 with the register file in a region of the center (4740f90), 4 threads
     - global placement, GPL-0301
     - not read
     - not read
     - not read
     - not reached
     - not routed
     - utilization 187.9% outside the region
   * - T36
     - top
     - T34's RTL with the spine held to 10% (23ffd4a), 4 threads
     - global placement, GPL-0305
     - not read
     - not read
     - not read
     - not reached
     - not routed
     - diverged at 0.194 overflow
   * - F7
     - slice
     - commits a7f2698 to 7413d2a (F3's flow with the hold ECO), clean clone, 10 threads
     - detailed routing, stopped after pass 17 for the landing
     - +0.73 (global route)
     - 0 (global route)
     - +1.2 at the global-route repair
     - 0
     - 11 markers after pass 17, as F3
     - repeats F3 pass for pass
   * - T37
     - top
     - main's RTL (restart tables), placement density 0.78, spine under the slices at 5%, its ends at 20%, the gaps beside the slices at 10% (c39b382, reverted), 4 threads
     - global placement, GPL-0305
     - not read
     - not read
     - not read
     - not reached
     - not routed
     - 10,901 um2 of cells on 13,194 um2 of free rows; diverged after iteration 7,050
   * - T38
     - top
     - T37 with the AHB-Lite slave fenced in the last 40 um of the west spine (c39b382, reverted), 2 threads
     - global placement, GPL-0304
     - not read
     - not read
     - not read
     - not reached
     - not routed
     - diverged at its first iteration
   * - F8e
     - slice
     - F7's clone at d62f270, routed again from F7's global route, 10 threads, with the hold ECO
     - hold ECO's incremental route, stopped
     - +16.1 (flow's timing after the swaps)
     - 0
     - +7.0 / -18.6 before the ECO (flow's timing)
     - 0
     - detailed route 0 markers after 31 passes, as F3; 608 after the ECO's sixth pass
     - 234 delay cells added by the ECO
   * - F8
     - slice
     - F8e's router database without the hold ECO (XFB_ECO_HOLD=0), second clone, 2 threads
     - GDS; full sign-off (recorded, run f8)
     - +9.3 (sign-off, SS)
     - 0
     - +15.5 / -4.1 (sign-off; 5 scan links)
     - 0
     - routing, DRC and LVS pass
     - 5,580.9 um2; every figure equal to F3's
   * - F8h
     - slice
     - F8's router database with the hold ECO on the five pins of F8's sign-off (XFB_ECO_HOLD_PINS), third clone, 8 threads
     - hold ECO's incremental route, stopped for the landing
     - not read
     - not read
     - five endpoints +10.4 to +14.3 on the flow's timing, one at -2.8
     - 0
     - DRT-1231 at two pins away from the new cells; 431 markers after the first pass, 381 after the second
     - 5 delay cells
   * - T41
     - top
     - commit 2d24318, on F10's clock-tree views, the spine under the slices at 5%, its ends at 20% and the gaps beside the slices at 10% (not committed), 3 threads
     - global placement, diverged, stopped at iteration 3,170
     - not read
     - not read
     - not read
     - not reached
     - not routed
     - overflow floor near 0.22 from iteration 1,020; probes place the cause in the held ends
   * - T42
     - top
     - T41 with only the spine held, at 5% (b20a4a9), 3 threads
     - global route, stopped at its 14th extra iteration
     - -392.1 (placement), -215.4 (clock-tree repair)
     - -33,969 (placement)
     - +25.0 (clock-tree repair)
     - 7,847 gcells at the 10th extra iteration, 5,027 over slice 0 and 2,425 in the center
     - not routed
     - 37 nets from cells in the gap between slices 2 and 0
   * - T43
     - top
     - T42 with the cells left over the slices moved to the center's edges after global placement (5fd31c8), 3 threads
     - global route, stopped at its 7th extra iteration
     - -508.0 (placement), -263.9 (clock-tree repair)
     - -9,115 (placement)
     - +25.0 (clock-tree repair)
     - 3,178 gcells at the 5th extra iteration, 2,941 in the center and 237 over slice 1
     - not routed
     - net16056 from a repeater in the gap between slices 1 and 3
   * - T44
     - top
     - T43's tree with the repeaters in the gaps moved to the spine before global routing (c2c7328), 3 threads
     - global route, stopped at its 21st extra iteration
     - -360.6 (report on T43's tree)
     - -4,524 (report on T43's tree)
     - +26.5 / +22.7 (report on T43's tree)
     - 3,066, 2,317, 1,299 and 2,677 gcells at the 5th, 10th, 15th and 20th extra iterations, all in the center
     - not routed
     - 7,647 um2 own cells after the tree; SLVT 14.6%
   * - T45
     - top
     - 2524383 on F11's clock-tree views, end strips of 8 um and pin channels of 14 um (middle column 37.7 um), 3 threads
     - global route, stopped in its 11th extra iteration
     - -196.9 after the tree (scheduler -69.6)
     - -5,766 after the tree
     - +35.8 / -4.5 after the tree
     - 10,100 and 10,055 gcells at the 5th and 10th extra iterations, mostly over the west pair's inner SRAM column
     - not routed
     - 61,743, 8,095 um2 own cells after the tree; SLVT 15.9%
   * - T46
     - top
     - 2524383 on F11's clock-tree views, T44's floorplan (14 um end strips, 20 um channels), plain global placement probes with the scheduler cut at the west inner SRAM column by the partitioner, 3 threads
     - global route probes of 3 extra iterations (scratch sessions)
     - not read
     - not read
     - not read
     - 16,707 at best (q6) against 16,980 for T44's floorplan; the overflow moved from the west to the east inner SRAM column
     - not routed
     - no flow change kept
   * - T47
     - top
     - fb34634 (scheduler lookups registered a cycle ahead of the W beat count) on F11's clock-tree views, T44's floorplan, no flow change, 3 threads
     - placement (3_place); tree and routing not run
     - -954.4 (report-top at 3_place), 49 endpoints in rank 0 of the restart table over -86; scheduler otherwise -54.6
     - -24,009 (rank 0 of the restart table -15,579)
     - +39.8 / -2.8
     - not routed
     - not routed
     - 48,950, 6,584 um2 own cells placed; scheduler 2,791 um2 in 22,072 cells after the scan swap
   * - F9
     - slice
     - F7's clock-tree database on the flow of e68e0ef, hold cells at global routing on the five pins of F8's sign-off, 10 threads
     - detailed route, stopped by the end of its session
     - not read
     - not read
     - the five links +34.9 to +57 at global routing (from 3.0 to 14)
     - 0
     - not finished
     - 5 delay cells
   * - F10
     - slice
     - 2d24318's RTL from synthesis on the flow of b2ffa10 (F10a and F10b: earlier hook rules on the same clock tree), 10 threads
     - detailed route, 702 markers after pass 15, stopped for the landing
     - -5.3 (global routing, report-slice)
     - -5.3 (global routing)
     - +40.6 / -0.7 (global routing, report-slice)
     - 0
     - not finished; 31,574 markers after the first pass
     - 36,946 cells, 5,578 um2; 506 delay cells on scan links under 15 ps
   * - F10d
     - slice
     - F10's clock-tree database without the hook's cells (XFB_HOLD_SI_PS empty), 4 threads
     - detailed route, stopped for the landing in its third pass
     - not read
     - not read
     - not read
     - 0
     - 30,981 and 16,947 markers after the first two passes (F10: 31,574 and 17,381)
     - no delay cells at global routing
   * - F11
     - slice
     - F10 again from synthesis (2d24318's slice RTL) on the flow of 347dca2, the hook's cells kept out of the crossbar's free sites, 10 threads to the tree and 8 after
     - detailed route, 1,589 markers after its tenth pass, stopped for the landing
     - -5.3 (global routing, report-slice)
     - -5.3 (global routing)
     - +40.6 / -0.7 (global routing, report-slice)
     - 0
     - not finished; 2,987 markers after pass 5, in the gather crossbar
     - 36,946 cells, 5,578 um2; 506 delay cells on scan links under 15 ps
   * - F11d
     - slice
     - F11's clock-tree database without the hook's cells (XFB_HOLD_SI_PS empty), 3 threads
     - detailed route, stopped in its fourth pass to free its cores
     - not read
     - not read
     - not read
     - 0
     - 30,981, 16,947 and 17,963 markers after the first three passes (F11: 30,718, 17,072 and 18,397)
     - no delay cells at global routing

Records:

* First synthesis: cells per level and unit, and the choice of
  ``GATHER_DWORDS``.
* Slice placement and clock tree: runs P1 to P6.
* Top placement: runs T1 to T4.
* Slice routing: runs P7 to P12, the slice's global and detailed routing,
  P11 routed to GDS and signed off, and the closure ECO on P11 (P12).
* Project checks on the routed levels: the project's own scripts on P11,
  T14, T18d and T22.
* Top routing: runs T7 to T14, the top's global routing, its center and its
  clock tree, and T14 routed to GDS and signed off.
* RTL freeze: the freeze and the changes before and after it.
* Top closure: runs T15, T18 to T18d, T19, T20, T21 and T22, with their
  clock-tree, grid and route probes.
* Slice closure: runs P13 to P18, with P16's written layout (P16fx), the
  port paths' delay cells (P16fe, P17b), the configuration write port and
  P18's routing.
* Slice views against flat timing: T22 with P11's views written again, the
  boundary paths beside flat timing, and the flat script's port budgets.
* Top clock plan and north strip: runs T23a, T23b and T23, on P11's views
  as written before the view writer's fix, T24 on the joined flow, T25
  routed to GDS and signed off on P16fx's views, T26 with the trunk's
  rule at the minimum width, T27 with T25's misses fixed, and T28 with a
  wider slew margin.
* Proofs of unseen logic on the gather width of 8: ``gather_reset`` for
  slice mutant 32, top 24 traced to ``sched_first``'s entry, and the
  counterexample replay that ends the bad-input run in minutes.
* Slice F5 to F7 and top T33 to T36: hold margins, the hold ECO's first
  trial, F7 repeating F3, and the top on the spine.
* Slice F8 and top T37 to T38: the slice routed again and signed off, the
  hold ECO's stalled route, and two top placements that did not converge.
* Top T41 to T44: the held ends that stopped global placement, the cells
  that legalization put between the slices, and the center's crossing
  traffic.
* Top T45: why fences fail beside the partial blockages, the wider middle
  column for the scheduler, and the staging store's nets that then cross
  the west pair, and T46, the nets
  that each SRAM column carries and the scheduler cut at the west inner
  column, and T47, the registered scheduler lookups placed on T44's
  floorplan, with rank 0 of the restart table left at the die's west end.
* Slice F10: the store count and hold cells at global routing, the rules
  tried, F10's slow detailed route, and F11 with the hook's cells kept out
  of the crossbar's free sites.
* IR drop under the power virus: the slice (P11) and the top before (T14)
  and after (T22) the grid's changes, with the maps, the track cost and the
  workload's power.

Pictures: ``xfb_slice_place.png`` (P5), ``xfb_place.png`` (T4),
``xfb_slice_route.png`` (P11, routed) and ``xfb_route.png`` (T14, routed);
IR maps ``ir_before_xfb_slice_*.png`` (P11) and ``ir_before_xfb_*.png`` (T14);
``xfb_t18_cts.png`` (T18b after the tree), ``xfb_t18d_route.png`` (T18d,
routed, by ``flow/scripts/save_layout.tcl`` with ``SHOW_ROUTING=1``) and IR
maps ``ir_t18d_xfb_*.png`` (T18d, by ``make ir-maps``);
``xfb_slice_p13_route.png`` (P13, routed with its 4 markers, by
``flow/scripts/save_layout.tcl`` with ``SHOW_ROUTING=1``);
``xfb_slice_p16_route.png`` (P16, routed, the same way);
``xfb_t25_route.png`` (T25, routed, the same way);
``xfb_t27_route.png`` (T27, routed, the same way);
``xfb_slice_f3_route.png`` (F3, routed, the final report's routing picture;
F8's is the same file); ``xfb_t33_density.png`` (T33's placement density); ``xfb_t43_density.png``
(T43 after detailed placement, by ``make -f flow/flow.mk picture-top`` with
``HEATMAP=1``); ``xfb_slice_f10_grt.png`` (F10 at global routing, by ``make
-f flow/flow.mk picture-slice SLICE_STAGE=5_1_grt``); ``xfb_t45_density.png`` (T45 after the tree, by ``make -f flow/flow.mk
picture-top TOP_STAGE=4_cts`` with ``HEATMAP=1``); ``xfb_t46_density.png``
(T46 probe q6 after global placement, the center only, by
``flow/scripts/save_layout.tcl`` with ``HEATMAP=1``).
