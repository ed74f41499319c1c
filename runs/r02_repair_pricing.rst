r02 to r04: price of area in setup repair
=========================================

These runs took the RTL of that time with the clock gate's cell renamed to its
LVT twin in a scratch copy, since the flow could not yet read the RVT cell
(r01). The outline was 328.212 x 328.32 um for 120,086 synthesized cells.
Slacks are at the slow corner and hold at the fast one, with ideal clocks.

With the repair's default pricing, setup repair stopped at -51 ps on the front
end's Hamming sums (u_frontend.in_data[15] to u_frontend.a_partial[6][1][3]),
with 166% of the cell area still free in the rows. The repair judged 1% of the
period worth only 1.9% of area and took the target for out of reach (the
router's lines stand with the tools).

The core has room to spare, so area is cheap here. A router hook now lets the
repair pay more area for period and close the ends within reach. At 10% of
area for 1% of period, SLVT rose to 27.3% of the cells, just under the
specification's 28%, which left nothing for the tree and routing repairs. At
4% the repair still met setup and kept SLVT under 20%.

=====  =======================  =======  =======  ========  =====
run    pricing                  WNS ps   TNS ps   hold ps   SLVT
=====  =======================  =======  =======  ========  =====
r02    default                  -51.1    -17596   -11.6     13.7%
r03    10% area per 1% period   +4.2     0        -6.2      27.3%
r04    4% area per 1% period    +1.0     0        -0.1      19.8%
=====  =======================  =======  =======  ========  =====

We keep 4%. A power recovery pass after the repair (swapping cells back by
slack) was tried on r03 and took nothing back, so it is not in the flow.

In r02 the flow also left ``scan_mode`` free, which timed ``rst_n`` through
the synchronisers' test bypass to every register. Those paths exist only in
capture mode, which is not a sign-off mode, so from r03 on the layout holds
``scan_mode`` low and frees ``scan_en`` alone.
