Placement p4 and p5: pins and SLVT repair
=========================================

p4 placed every pin by script, spread evenly along its edge in port order,
because the stock pin placer had packed each bus into about 12 um. The ingress
and egress registers then spread further along the edges, and clk_core went
from -26.0 to -37.4 ps. The failing paths were all combinational paths between
the refill and qctl::

   u_refill/page_act -> en_active -> u_qctl/used, head, ccnt     -37 ps
   u_refill/s2_flow  -> order-list read -> u_qctl/port_last       -31 ps
   u_buffer/write_ok -> u_qctl/unw                               -32 ps

p5 let timing repair swap cells on failing paths to SLVT. Synthesis still maps
to RVT and LVT only, and flops stay RVT.

==== ====================== ========= ========= ========= ========= =========
run  change                 clk_core  clk_div2  clk_div4  hclk      SLVT
==== ====================== ========= ========= ========= ========= =========
p4   pins spread            -37.4     met       met       met       0
p5   SLVT in repair         +3.1      +263.2    +135.3    +1,918.9  1.4%
==== ====================== ========= ========= ========= ========= =========

The SLVT share is 814 of 58,679 placed cells against the limit of 25%. Ideal-clock
hold, slew, capacitance and fanout are clean. The margin on clk_core is thin,
and the refill-to-qctl paths above are the ones to retime in the RTL if the
clock tree takes it away.

``signoff run --early`` on p5 passed lock, placement (taps), constrained, sdc
and exceptions in both modes, and the floorplan check passed.
