Slice clock tree (P4 to P6)
===========================

Runs P4 and P5 built the slice's clock tree and then stopped in the hold
repair that follows it:

::

   [INFO RSZ-0046] Found 12233 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 7539 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Cause
-----

A copy of the tree stage was run by hand on P5's placement and its paths were
read at both corners. Three causes stood out.

* ``scan_en`` and ``scan_mode`` had their input delays on the ideal clock
  edge, while every other port counts from the registers' mean clock arrival.
  With the tree built, all 12,233 scan enable pins missed hold by up to
  185 ps at FF.
* The scan chains were stitched by location alone. Of 5,606 shift paths,
  4,217 ran between two different leaf clock nets, most of them between a
  gated branch and the free tree, so each saw the skew between the branches.
* The reset port drove the clock gates' enables through one OR gate. Its
  650 ps port budget and the gates' early clock (146 ps against a mean of
  354 ps at SS) missed the gating check by up to 183 ps.

The SRAMs were clocked on a macro tree of their own with delay buffers, at
224 ps against the registers' 162 ps at FF. Their 50 ps hold then needed
several buffers on every data and address pin.

Fix
---

* ``scan_en`` and ``scan_mode`` take their delays from the mean arrival, like
  the other ports.
* The stitch script orders each chain by leaf clock net, so a chain changes
  its clock net 20 to 25 times.
* The last stage of the top's slice reset pipeline moves into the slice
  (``reset_n``). The top keeps one stage, so the reset timing at the ports is
  unchanged and the bench passes as before.
* The SRAM clock pins are taken off the clock net before the tree and hang on
  the register tree's nearest leaf after it.
* The HB delay cells are allowed, and the hold margin is 10 ps.

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - Hold endpoints before repair
     - Hold buffers
     - Hold after repair
     - Setup after repair
   * - P5
     - 12,233
     - 7,539, then RSZ-0060
     - -59.4 ps
     - not reached
   * - P6, first attempt (chains by location, no HB cells)
     - 5,126
     - 7,594, then RSZ-0060
     - -1.5 ps
     - not reached
   * - P6
     - 745
     - 726
     - +7.3 ps (margin 10 ps)
     - -109.5 ps at ``u_out/u_ft_out_gate``

The one setup miss left in P6 is the feedthrough read bus's clock gate. Its
enable comes from the port ``ft_far_out_valid``, which arrives 650 ps after
the mean clock, while the gate is clocked 173 ps before it. Run P7 removes
that gate: the feedthrough registers load every cycle, which gives the same
values because the outer slice's bus is zero while its valid is low. The
other port-driven gates (``cfg_valid``, ``in_valid``, ``ft_near_cfg_valid``)
pass with 10 to 26 ps after the tree in P6.

All figures are from placement-estimated parasitics after the tree, at SS for
setup and FF for hold.
