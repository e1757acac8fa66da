Slice placement
===============

The slice was taken from synthesis through global placement, detailed
placement and timing repair at both corners on the 117 x 110 um outline of
the plan, with the four vertex-store SRAMs in a 2 x 2 block whose pin edges
face a 12 um logic channel (west column MY, east column R0).

P1: first slice RTL
-------------------

Setup missed by 58.5 ps after placement. The worst paths ran from the
multiply-add's last stage into the input buffer entry, 25 logic levels::

  report: setup WNS -58.5 ps
  report: setup TNS -8218.7 ps

The flow SDC also gave ``scan_en`` a 650 ps arrival, so repair chased its
5,600 scan-enable pins (-146 ps in an earlier attempt). The flow SDC now
leaves ``scan_en`` and ``scan_mode`` at 0 ps, and the sign-off SDC of the
shift mode holds them by case analysis.

P2 and P3: multiply-add reworked
--------------------------------

The multiply-add was restructured in four stages (a 3:2 tree to two product
rows, a prefix adder for the signed sum, normalization that registers only
the bits that rounding needs, prefix rounding). After synthesis each stage
has about 290 ps of slack at SS, up from 60 ps. Placed and repaired:

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold SS / FF (ps)
     - Utilization
   * - P2, old multiply-add
     - -4.6
     - -86
     - +12.0 / -0.1
     - 62.5%
   * - P3, new multiply-add
     - +40.4
     - 0
     - +12.0 / 0.0
     - 61.2%

The worst path of P3 is the broadcast feedthrough, which uses 278 ps of its
320 ps budget::

  Startpoint: u_in/ft_far_in_data[227]$_DFF_P_
  Endpoint: ft_far_in_data[227] (output port clocked by clk)
                                40.4   slack (MET)

The SLVT share is 16.4%, under the 28% limit. Global placement ended at an
overflow of 0.10 with 11.3% of tiles congested.

P4: clock tree (failed)
-----------------------

The clock tree stage stopped on the resizer's buffer limit (RSZ-0060) after
7,517 hold buffers. The skew between gated and free branches of the tree
makes the scan paths (QN to SI) and short functional paths miss hold. A
trial that grouped the chains by clock net cut the links between clock nets
from 3,920 to 47, but made the chains 3.6 times longer and needed more hold
buffers, so the chains stay stitched by location. The clock tree belongs to
the next milestone: its balance between gated and free branches is the work
that follows.

P5: the RTL of commit ac062e9
-----------------------------

The slice was run again from synthesis on the RTL that the top's run T4
used (the reworked admission, the AXI output stages and the tree's row count
as a variable). At SS the worst setup slack is +43.1 ps with no failing
endpoint, and hold is +12.8 ps at SS and +0.5 ps at FF::

  report: setup WNS 43.1 ps
  report: hold WNS 0.5 ps        (fast corner)
  report: cells 34036 (LVT 10510 RVT 16813 SLVT 6713 other 0), standard cell area 4841 um2
  report: SLVT share 19.7%

The clock tree failed again on RSZ-0060 after 7,539 hold buffers, so the
top's timing views of the slice were written from this repaired placement,
one corner a session.

The slice is 61.2% full after placement, where the plan assumed 53%,
because the RTL is 45% over the cell estimate. Holding the 110 um height, a
width of about 137 um would bring it to 53%. The outline is fixed at RTL
freeze.
