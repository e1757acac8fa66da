Slice placement and clock tree (P1 to P6)
=========================================

These runs took the slice through global placement, detailed placement and
timing repair at both corners on the plan's trial outline of 117 x 110 um,
and then into the clock tree. The four vertex-store SRAMs stand in a 2 x 2
block whose pin edges face a 12 um logic channel (west column MY, east
column R0). Every figure comes from placement-estimated parasitics, at SS
for setup and FF for hold.

Placement
---------

P1 missed setup on paths from the multiply-add's last stage into the input
buffer entry, 25 logic levels deep. The multiply-add was restructured in
four stages (a 3:2 tree to two product rows, a prefix adder for the signed
sum, normalization that registers only the bits that rounding needs, and
prefix rounding), which gives each stage about 290 ps of slack at SS after
synthesis, up from 60 ps. The flow SDC also gave ``scan_en`` a 650 ps
arrival, so the repair chased its 5,600 scan-enable pins. It now leaves
``scan_en`` and ``scan_mode`` at 0 ps, and the sign-off SDC of the shift
mode holds them by case analysis. P5 is the slice again from synthesis on
the RTL of commit ``ac062e9``, which the top's run T4 used:

::

  report: setup WNS 43.1 ps
  report: hold WNS 0.5 ps        (fast corner)
  report: cells 34036 (LVT 10510 RVT 16813 SLVT 6713 other 0), standard cell area 4841 um2
  report: SLVT share 19.7%

=========================  ========  ========  =================  ===========
Run                        WNS (ps)  TNS (ps)  Hold SS / FF (ps)  Utilization
=========================  ========  ========  =================  ===========
P1, first slice RTL        -58.5     -8,218.7  not read           not read
P2, old multiply-add       -4.6      -86       +12.0 / -0.1       62.5%
P3, new multiply-add       +40.4     0         +12.0 / 0.0        61.2%
P5, commit ``ac062e9``     +43.1     0         +12.8 / +0.5       61.2%
=========================  ========  ========  =================  ===========

The worst path of P3 is the broadcast feedthrough, which uses 278 ps of its
320 ps budget. The slice is 61.2% full after placement where the plan
assumed 53%, because the RTL is 45% over the cell estimate. Holding the
110 um height, a width of about 137 um would bring it to 53%, and the
outline was fixed at RTL freeze from P5 (record "RTL freeze").

Clock tree
----------

P4 and P5 built the clock tree and then stopped in the hold repair after it:

::

   [INFO RSZ-0046] Found 12233 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 7539 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The top's timing views of the slice were therefore written from P5's
repaired placement, one corner a session. A copy of the tree stage run by
hand on P5's placement showed four causes, each with its fix:

* ``scan_en`` and ``scan_mode`` had their input delays on the ideal clock
  edge, so all 12,233 scan enable pins missed hold by up to 185 ps at FF.
  They now count from the registers' mean clock arrival, as every other
  port does.
* The chains were stitched by location alone, and 4,217 of 5,606 shift
  paths ran between two leaf clock nets. The stitch script now orders each
  chain by leaf clock net, so that a chain changes its clock net 20 to 25
  times. Whole chains grouped by clock net (a trial in P4) cut those links
  to 47 but made the chains 3.6 times longer and needed more hold buffers.
* The reset port drove the clock gates' enables through one OR gate and
  missed the gating check by up to 183 ps, from its 650 ps budget and the
  gates' early clock (146 ps against a mean of 354 ps at SS). The last stage
  of the top's slice reset pipeline moves into the slice (``reset_n``,
  commit ``393f8d0``).
* The SRAMs had a macro tree of their own, at 224 ps against the registers'
  162 ps at FF, so their 50 ps hold needed buffers on every data and address
  pin. Their clock pins now come off the clock net before the tree and hang
  on the register tree's nearest leaf after it.

The HB delay cells are also allowed, and the hold margin is 10 ps.

===================================  =======================  ====================  ======================  ==============================
Run                                  Hold endpoints at start  Hold buffers          Hold after              Setup after
===================================  =======================  ====================  ======================  ==============================
P5                                   12,233                   7,539, then RSZ-0060  -59.4 ps                not reached
P6, chains by location, no HB cells  5,126                    7,594, then RSZ-0060  -1.5 ps                 not reached
P6                                   745                      726                   +7.3 ps (margin 10 ps)  -109.5 ps at ``u_out/u_ft_out_gate``
===================================  =======================  ====================  ======================  ==============================

The one setup miss left in P6 is the clock gate of the feedthrough read
bus. Its enable comes from the port ``ft_far_out_valid``, 650 ps after the
mean clock, while the gate is clocked 173 ps before it. P7 removes the gate
(commit ``a3ef6da``), and the feedthrough registers load every cycle, which
gives the same values because the outer slice's bus is zero while its valid
is low. The other port-driven gates (``cfg_valid``, ``in_valid``,
``ft_near_cfg_valid``) passed with 10 to 26 ps in P6. After global routing
P7 missed by 96 ps at the configuration banks' gates (record "Slice
routing").
