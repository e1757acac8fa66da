Haven-XFB integration notes
===========================

Haven-XFB is the multiview stream-out unit of the geometry engine. It abuts
the geometry engine on its north edge and faces the L2 fabric across a channel
on its south edge. You connect its attribute input, its AXI4 write master, its
AHB-Lite register slave, two clocks, two resets, scan and power. The ports and
what happens at them are specified in the Haven-XFB interface specification.
These notes give what the chip around the block must provide, and the figures
of the layout that is handed off: the top of run T22 with the slice of run
P11, which are not signed off (see the end of these notes).

Outline and pins
----------------

The block is 783.624 x 121.5 um, fixed at RTL freeze. It routes signals on
M1 to M7 and uses M8 and M9 for power only. Every signal pin is an M5 shape
0.024 um wide and 0.2 um long, placed inside the die against its edge (y 0
to 0.2 um on the south edge, 121.3 to 121.5 um on the north edge). The west
and east edges carry no signal pin. The positions below are those of T22's
routed database (``6_final.odb``), grouped by port:

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - x (um)
   * - North
     - ``attr_data[255:0]``
     - 256
     - 377.280 to 406.200
   * - North
     - ``attr_valid``, ``attr_sop``, ``attr_eop``, ``attr_ready``
     - 4
     - 389.568 to 393.912
   * - North
     - ``clk``, ``rst_n``
     - 2
     - 391.296, 392.256
   * - South, west end
     - ``hclk``, ``hresetn``
     - 2
     - 4.944, 5.040
   * - South, west end
     - ``ahb_*``
     - 86
     - 5.136 to 13.320
   * - South, center
     - ``axi_awaddr``, ``axi_awlen``, AW, W and B controls
     - 57
     - 375.216 to 380.616
   * - South, center
     - ``axi_wstrb[31:0]``
     - 32
     - 380.688 to 383.688
   * - South, center
     - ``axi_wdata[255:0]``
     - 256
     - 383.760 to 408.264
   * - South, east end
     - ``scan_en``, ``scan_mode``
     - 2
     - 774.576, 774.672
   * - South, east end
     - ``scan_in[19:0]``, ``scan_out[19:0]``
     - 40
     - 774.768 to 778.536

In T22 the attribute pins stand two M5 tracks (0.096 um) apart. The flow of
record now places them eight tracks apart in two halves on either side of
the middle logic column, from x 334.9 to 448.7 um (``XFB_ATTR_PIN_TRACKS``
in ``flow/xfb/config.mk``), with ``clk`` and ``rst_n`` in the gap on the
die's center line, because the narrow field overfilled the north strip. That
placement has reached global routing only (run T23). Take the pin positions
from the LEF of the layout that you receive, not from this table, and
match the geometry engine's pin order to it.

The supply hookup is described under Power.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Port
     - Role
     - What you provide
   * - ``clk``
     - core clock, and ACLK of the AXI4 port
     - 1.0 GHz, 10 ns in the scan shift mode. The attribute input and the
       AXI4 port are synchronous to it.
   * - ``rst_n``
     - core reset, active low, and ARESETn of the AXI4 port
     - The same signal must reset the L2 fabric's port for this master.
   * - ``hclk``
     - fabric clock, HCLK of the AHB-Lite port
     - 400 MHz, asynchronous to ``clk``, 10 ns in the scan shift mode.
   * - ``hresetn``
     - fabric reset, active low, HRESETn of the AHB-Lite port
     -

The block's clock trees start at its clock pins. Its port budgets count
from the mean clock arrival at its own registers, so your clock must arrive
at ``clk`` and ``hclk`` that much earlier than at the logic that the ports
face. T22's sign-off run reads these mean arrivals:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``, 852 port registers
     - 795.3 ps
     - 602.3 ps
     - 493.9 ps
   * - ``hclk``, 82 port registers
     - 159.5 ps
     - 115.4 ps
     - 91.5 ps

The top's own registers arrive from 722.3 to 882.6 ps at SS (``make
report-clocks`` on T22).

Both resets may fall and rise at any time relative to their clocks, alone or
together and in either order. Inside the block each passes two flip-flops of
its own clock, so it takes effect two cycles after the pin falls and ends two
cycles after it rises. The slices take the core reset from two more
registers, one in the top and one in the slice, so they enter and leave it
two ``clk`` cycles after the rest of the core. The AHB-Lite slave sees the
core reset through two flip-flops of ``hclk``, two ``hclk`` cycles after
``rst_n`` falls and rises. In ``scan_mode`` the synchronizers are bypassed
and the top's logic takes each reset straight from its pin, while the slices
still take the core reset two ``clk`` cycles later, because ``scan_mode``
does not bypass their two registers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clocks that must run
   * - ``rst_n``
     - 16 cycles of ``clk`` and 4 cycles of ``hclk``
     - both
   * - ``hresetn``
     - 4 cycles of ``hclk``
     - ``hclk``

A shorter reset is not supported. The ``rst_n`` length covers the
synchronizer, the two-flop reset pipeline into the slices, and the fabric
side's synchronizer and its dropped request, and the ``hclk`` count keeps
it right when ``hclk`` runs slower. The Haven-XFB design plan derives both
(section Resets). The bench runs each reset alone in mid-traffic and both
together at these lengths from a random start state, each followed by an
access in the first cycle.

``rst_n`` is the ARESETn of the AXI4 interface. A core reset abandons any
burst in progress and forgets the responses it is owed, so the L2 fabric must
reset its side of this port with the same ``rst_n``. Because of the two
synchronizer cycles, ``axi_awvalid`` and ``axi_wvalid`` can stay high for up
to three ``clk`` cycles after ``rst_n`` falls, although the AMBA AXI and ACE
Protocol Specification (section A3.1.2, Reset) asks a master to drive them low
during reset. The L2 port must ignore this master while its ARESETn is low.
That specification also asks for ARESETn to rise synchronously to ACLK for
the L2 side. The block itself accepts either.

While the core reset is in effect, ``attr_ready`` is 0, the AXI4 master drives
no valid and no ready, and the AHB-Lite slave answers ERROR. ``attr_ready``
stays 0 for 6 cycles after the core reset ends. At the AHB-Lite port the core
reset ends two ``hclk`` cycles after ``rst_n`` rises, a few nanoseconds after
it ends in the core, and an access whose address phase is sampled in between
gets ERROR. A fabric reset alone clears only the AHB-Lite slave and never
changes a register.

Reset the AHB-Lite master and interconnect of this port with ``hresetn``.
The AMBA 3 AHB-Lite Protocol Specification (section Reset) lets such a master
leave IDLE at the first edge at which it sees ``hresetn`` high, so that its
first address phase is sampled one cycle before the slave's own reset ends.
The slave holds that transfer with ``ahb_hreadyout`` low and serves it when
its reset ends, so your master needs no delay after the reset. A transfer
that a master starts before it has seen ``hresetn`` high is not served.

Port budgets
------------

Each budget is the delay outside the block, counted from the mean clock
arrival at the block's registers as above. The minimum delays are 0. The
functional budgets also hold in the scan shift mode. At sign-off every input
is driven by a ``BUFx4_ASAP7_75t_R``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
     - Load
   * - ``attr_valid``, ``attr_data``, ``attr_sop``, ``attr_eop``
     - ``clk``
     - 400
     -
     -
   * - ``attr_ready``
     - ``clk``
     -
     - 400
     - 5 fF
   * - ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_bresp``
     - ``clk``
     - 500
     -
     -
   * - the other ``axi_`` ports
     - ``clk``
     -
     - 500
     - 20 fF
   * - ``ahb_`` inputs
     - ``hclk``
     - 1,100
     -
     -
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - ``hclk``
     -
     - 1,100
     - 10 fF
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``clk``
     - 4,000 in shift, 200 in func
     - 4,000 in shift, 200 in func
     - 10 fF
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``hclk``
     - 4,000 in shift, 200 in func
     - 4,000 in shift, 200 in func
     - 10 fF
   * - ``rst_n``, ``hresetn``
     - none
     - at most 1,000 to the synchronizers, no hold check
     -
     -

``scan_en`` and ``scan_mode`` are constants in each mode. In the functional
mode the scan ports are timed for hold only, because a chain of a far slice
crosses the whole block from the scan pins. T22's sign-off run reads at the
ports:

.. list-table::
   :header-rows: 1

   * - Check
     - T22 sign-off
     - Limit
   * - Input setup, func, SS
     - -548.3 ps at ``attr_data[205]``, the block's worst path
     - 0
   * - Output setup, func, SS
     - +111.9 ps at ``axi_wdata[180]``
     - 0
   * - Output hold, FF
     - +63.4 ps at ``attr_ready``
     - 0
   * - Skew of the ``clk`` port registers, SS
     - 58.8 ps, 228 of 852 registers over
     - 50 ps
   * - Skew of the ``hclk`` port registers, SS
     - 14.4 ps
     - 125 ps

The attribute inputs miss through the hold repair's delay cells on nets that
detour round the north strip's congestion (run record "Top closure"). The
wider pin field of the flow of record is the fix under way.

Attribute input
---------------

The geometry engine drives ``attr_valid``, ``attr_data``, ``attr_sop`` and
``attr_eop`` and takes ``attr_ready``, which comes straight from a flip-flop.

Without backpressure on AXI, the first W beat that holds a vertex's record
for the lowest enabled view (view 0's, when view 0 is enabled) leaves within
24 cycles of the cycle in which the vertex's first beat was accepted. Size
the geometry engine's primitive-order FIFO to that figure. The bench's
``latency`` run measures 22 cycles at worst over its streams, and the
configuration of views 0 and 3 with a 1-dword record, the slowest found,
leaves in 24.

The bound assumes that the geometry engine offers each primitive's beats in
consecutive cycles. With idle cycles inside a primitive no fixed bound
replaces it, because a vertex waits for the primitive's later beats. If your
geometry engine can pause inside a primitive, size the FIFO from these worst
latencies, measured by the ``latency`` run with the input held idle before
each beat but the first of a primitive (``make sim-latency-idle``, 8 seeds
each):

.. list-table::
   :header-rows: 1

   * - Idle cycles inside a primitive
     - Worst latency (cycles)
   * - none
     - 24 (bound)
   * - 10% of the beats after the first
     - 26
   * - 20%
     - 28
   * - 30%
     - 30
   * - 50%
     - 40

AXI4 write master
-----------------

The master writes only. It has no read channels, no ID and no AW attribute
ports. The interconnect must supply these AXI4 defaults:

.. list-table::
   :header-rows: 1

   * - Signal
     - Value
   * - AWID and BID
     - one fixed ID (0). The master expects its responses in issue order.
   * - AWSIZE
     - 0b101, 32 bytes
   * - AWBURST
     - 0b01, INCR
   * - AWLOCK
     - 0, normal access
   * - AWCACHE
     - 0b0000
   * - AWPROT
     - 0b010, unprivileged, non-secure, data
   * - AWQOS, AWREGION
     - 0
   * - AR and R channels
     - none. Tie the master's read side idle in the interconnect.

Bursts never cross a 4 KB boundary, carry byte strobes in groups of four on
partial beats, and are at most 25 beats long. Up to 32 bursts can be
outstanding. W beats follow AW order and never run ahead of their AW. A
response other than OKAY is counted and writing goes on, so an error does not
stop the stream. ``axi_bready`` is 1 whenever the core is out of reset.

AHB-Lite slave
--------------

The slave decodes 4 KB (``ahb_haddr[11:0]``) and supports only 32-bit
accesses. The decoder drives ``ahb_hsel``, and ``ahb_hready`` is the bus's
HREADY.

Every access is carried into the core domain by a request and acknowledge
handshake, so it waits a few cycles. At the nominal clocks an access takes
about 4 ``hclk`` cycles of wait states, and an access right after another can
wait a few more while the handshake returns to rest. The count depends on the
clock ratio and the phase of the two clocks, so your master and any bus
timeout must allow for a varying number of wait states.

The slave answers with the two-cycle ERROR response of the AMBA 3 AHB-Lite
Protocol Specification (chapter Slave Response Signaling) for an access of
another size or alignment, an unmapped address, a write to a shaping register
while the unit is enabled or busy, and an access during a core reset. The
register map and the write rule are in the interface specification.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Use
   * - ``scan_en``
     - 1
     - shift enable. Clock gates pass the clock while it is 1.
   * - ``scan_mode``
     - 1
     - test mode, which bypasses the reset synchronizers
   * - ``scan_in``, ``scan_out``
     - 20 each
     - one bit for each chain below

In functional mode hold ``scan_en`` and ``scan_mode`` at 0. To shift, hold
both at 1 and run ``clk`` and ``hclk`` at 10 ns (100 MHz) on their own ports.
The flow stitches the chains after placement by location (``SCAN_CHAINS`` in
``flow/xfb_slice/config.mk`` and ``flow/xfb/config.mk``), and every chain
stays in one clock domain. The reset synchronizers and the first stage of
every synchronizer are left off the chains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - Flops a chain
   * - 0 to 15
     - slices, slice n has chains 4n to 4n+3
     - ``clk``
     - 1,402 to 1,403 (P11)
   * - 16 to 18
     - top
     - ``clk``
     - 1,856 to 1,857 (T18d)
   * - 19
     - top
     - ``hclk``
     - 83 (T18d)

The longest chain takes 18.6 us to load at 100 MHz. ``make check-scan-top``
shifts a pattern through all 20 chains of T22 with the four slice netlists in
place, and passes. T22's sign-off run meets setup in the shift mode (+199.3
ps at SS) but misses hold by 11.8 ps at FF on 8 scan links between merge
registers with no cell between them. The flow of record puts a delay cell
on such links when it stitches them, which has reached global routing only
(T23).

Power
-----

The block has one supply domain, VDD and VSS. Supply enters from bumps at
45 um pitch in two rows at y = 38.25 um and 83.25 um, 17 a row at
x = 31.812 + 45 i um (i = 0 to 16). The bumps alternate VDD and VSS along each
row and between the rows, VDD first in the south row, so there are 17 of each
rail. Each bump is a pad of about 20 um on the M9 straps of its rail.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps (um)
     - Use
   * - M9
     - 1.8 wide on a 5.6 pitch, vertical, over the whole die
     - the bumps land on it
   * - M8
     - 1.8 wide on a 5.6 pitch, horizontal
     - spreads the bumps' current along the block
   * - M7
     - 0.544 wide on a 5.4 pitch, vertical
     - over the slices onto their M6 supply pins
   * - M5, M6
     - 5.4 pitch, with added M5 pairs at the rail ends beside the staging
       SRAMs and VSS M3 straps under the port pins
     - the top's own region
   * - M1, M2
     - rails
     - standard cells

Connect each bump to the M9 straps of its rail under it. The top's LEF does
not show them (see Hand-off views). The sign-off's IR analysis feeds each
bump's straps under its pad at three heights, 171 points for VDD and 192 for
VSS (``scripts/bump_sources.py``).

The power-virus workload draws 178.7 mW at TT in T22's sign-off run, 223.4 mW
at 1.25 times. The static IR limits are 3% per rail at 1.25 times that power
and 2% at every clock buffer and clock gate. Static drop scales with current,
so at the workload's power these are 2.4% and 1.6%. The levels' drops add, so
the limits are shared between them. Every figure below is in mV and as a
share of the slow corner's 0.63 V:

.. list-table::
   :header-rows: 1

   * - At the workload's power, of 0.63 V
     - Top share
     - Slice share
     - Measured, both levels (T22, P11)
   * - Every cell, per rail
     - 8.4 mV (1.33%)
     - 6.65 mV (1.06%)
     - 9.45 mV (1.50%) on VDD and 8.31 mV (1.32%) on VSS, at the slices'
       worst points
   * - Clock buffers and gates
     - 7.56 mV (1.2%) at the slice pins
     - 2.52 mV (0.4%)
     - 9.45 mV (1.50%) at ``u_slice2/clkbuf_3_2_0_clk_regs``

At 1.25 times the power the worst sum is 11.8 mV (1.87%), against 3% per rail
and 2% at clock cells. The top's own worst cell reads 7.65 mV (1.21%) on VDD
and its drop at the slice pins up to 7.41 mV (1.18%), within its shares. The
slice's own drop, 2.04 mV (0.32%) on VDD and 2.11 mV (0.335%) on VSS, is
within its shares. The run record "IR drop under the power virus" gives every
figure with its run. The package and the bumps themselves are outside the
analysis, and dynamic drop has not been analysed.

SRAM models
-----------

The vertex-store SRAMs (``fakeram_256x64``, four in each slice) and the
staging SRAMs (``fakeram7_64x256``, eight in the top) have only a typical
Liberty view. The constraints derate their cell delays by 10% at every
corner. These figures rest on that view and are estimates:

.. list-table::
   :header-rows: 1

   * - Figure
     - What it rests on
   * - Every slack that starts or ends at an SRAM pin, such as the slice's
       hold at its SRAM write data (-63.3 ps at FF, P11)
     - the typical timing with its 10% derate
   * - The SRAM timing arcs inside the slice's Liberty models, and so every
       path of the top through a slice SRAM
     - the same
   * - Power, 131.8 mW of the 178.7 mW
     - each SRAM's own Liberty power (about 2.8 mW) plus the specification's
       estimate of 2 mW per 256x64 and 4 mW per 64x256 at one access per cycle
   * - IR drop at both levels
     - that power

Replace the SRAMs with your compiled memories, and repeat timing, power and
IR with their views at every corner.

Hand-off views
--------------

Run ``make handoff`` to take both levels to GDS and collect their views, or
``make handoff-views`` to collect them from the routed results as they stand.
The views of each level go into ``build/handoff/LEVEL/``, where LEVEL is
``xfb`` or ``xfb_slice``. The slice's views are the files that the top was
built with.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - routed layout with fill
   * - ``LEVEL.lef``
     - abstract with signal pins, supply pins and obstructions
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), each written in a session that read only its own corner
   * - ``LEVEL.v``
     - final netlist, without supply ports
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - parasitics of the routed layout
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of the functional and scan shift modes

The kit has one extraction rule set, so the three SPEF files are copies of one
extraction, and the corners differ only in their cell timing. The timing
models are written without input drivers, because a model would count a
driver into every arc, and without clock source latency. Your own
constraints must drive the pins and add the source latency. The mode
constraints source the SDC procedures of the sign-off command
(``/opt/signoff/sdc.tcl``), which set the port budgets against the layout's
mean clock arrival, so they can be read only where that command is installed.

The slice's supply pins are its M6 straps. The top's grid has no pin layer of
its own, so its LEF gives VDD and VSS only as the stubs where the M1, M2, M6
and M8 grid meets the west edge. The top takes its supply from the bumps on
M9, which the LEF does not show.

Before the target finishes, ``scripts/check_lef.py`` checks each LEF against
its GDS and netlist. The outline must equal the GDS die area within one LEF
database unit (0.001 um), every netlist port must have a LEF pin and every
LEF pin a port, each pin's layers and rectangles must equal its GDS pin
shapes to the same unit, and VDD and VSS must be USE POWER and USE GROUND on
the level's supply layers. ``make check-lef-bad`` shows the check failing on
a slice LEF with ``cfg_addr[0]`` moved 0.96 um along its edge, and on a
missing GDS.
What is not checked
-------------------

* The design is not signed off. T22 misses setup (-548.3 ps at SS), hold
  (-11.8 ps at FF), port-register skew, clock-pin slew, slew and
  capacitance, and P11 misses setup (-90.7 ps), hold (-63.3 ps), clock-pin
  slew and slew. ``signoff/pending`` lists each miss with its figure, and
  the README gives every target against its measured figure.
* The pin positions of the flow of record (eight-track attribute field) and
  its scan-link delay cells have no routed layout yet.
* The SRAM timing and power rest on typical-only models and are estimates.
* IR drop is static only, at TT, with ideal bumps. Dynamic drop, the package
  and current density are not analysed.
* The vertex latency has no bound with AXI backpressure or with idle cycles
  inside a primitive beyond the measured figures above.
* The AHB-Lite wait states are not bounded beyond the figure above, and are
  not measured at other clock ratios.
* The block does not check the L2 fabric's reset of its port. It relies on
  the fabric taking ``rst_n`` as ARESETn.
* Scan is checked by a shift through every chain. Capture and fault coverage
  are not measured.
* Resets shorter than the minimum lengths are not tested.
