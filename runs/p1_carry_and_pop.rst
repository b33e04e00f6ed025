Placement p1 to p3: the t0+4 cycle
==================================

The first placement of the full RTL (p1, 48 flows) missed clk_core by 136 ps at
SS, with 1,143 failing endpoints. Every worst path started at the refill's
stage-3 registers and ended in qctl's per-flow counters and free maps::

   u_refill/s3_acc[*] -> 17-bit acc + inc -> carry -> grant -> pop decode
     -> u_qctl/used[*][*], u_qctl/free0, u_qctl/free1, u_qctl/ccnt[*]
   data path about 1,066 ps against 930 ps available

The plan puts the carry, the grant and the state write-back in the one cycle
that ends at t0+4, and the pop of the queue head follows the grant in the same
cycle. The carry alone took about 550 ps and the pop update about 500 ps.

We moved the sum into stage 3. The 64-way selection of ``acc`` and ``inc`` at
t0+3 had slack, so the refill now registers ``{carry, acc + inc}`` there, and
the cycle to t0+4 keeps only the grant and the pop. The per-flow state is still
read at t0+3 and written at t0+4, so a request for the same flow two cycles
later needs no bypass, and nothing changes at the ports.

p2 ran the old RTL again with two floorplan fixes (a rate RAM snapped past the
core's top edge, an unbuffered scan enable) and gave the same paths.

==== ============================== ========= ============ ==========
run  change                         WNS ps    TNS ps       failing
==== ============================== ========= ============ ==========
p1   first placement                -135.7    -36,574      1,143
p2   macro snap, scan enable tree   -138.8    -46,254      n/a
p3   sum registered at t0+3         -26.0     -148.8       12
==== ============================== ========= ============ ==========

The 12 endpoints left in p3 were qctl's ``used`` counters, fed by the pop
through a 4-bit adder.
