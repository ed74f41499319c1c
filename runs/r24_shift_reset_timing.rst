r24: shift timing with the resets as shift inputs
=================================================

r23 missed setup in shift mode by 40 ps at SS on 14 paths from
``axi_rst_n`` to the AXI block's pattern registers. With ``scan_mode`` high
the resets bypass their synchronisers, and the shift constraints still held
them to the functional bound of one core period (``set_max_delay 678``),
which then covers the whole reset tree instead of one synchroniser stage::

   fail setup/shift/SS: -0.039952 ns (at least 0), axi_rst_n to u_axi.pattern_lo[26]$_SDFF_PP1_/D;
   14 of 69978 endpoints miss, by 0.3286 ns in all

Commit 74698d2 times the resets in shift mode as the scan inputs are timed,
2 ns of the 5 ns test clock from the mean arrival, with a hold check from 0,
and lists that budget in the sign-off configuration. No cell changes, so
r24 ran ``signoff run --only timing`` on r23's layout with the new
constraints.

=============================  ==============  ==============
figure                         r23             r24
=============================  ==============  ==============
shift setup, SS / TT / FF      -40.0 / +164.3  +2,217.6 /
                               / +282.6 ps     +2,369.4 /
                                               +2,392.9 ps
shift hold, SS / TT / FF       +19.2 / +12.0   +19.2 / +12.0
                               / +6.4 ps       / +6.4 ps
func setup, SS                 +7.6 ps         +7.6 ps
=============================  ==============  ==============

The figures come from the corner reports that r24 wrote (func at SS, shift
at SS, TT and FF). The run was stopped before it had timed func at TT and
FF, so it gave no check lines and no verdict.

A partial run gives no verdict of its own: the layout is signed off only by
a whole run on it with these constraints, which has not been made.
