011: clock tree with the common commands only
=============================================

Up to run 010 the tree step bounded skew and slew, kept inverters out, and
declared the SRAM buffers leaves of the tree with options that only our
current router has. The layout scripts must run on stock OpenROAD, so run
011 builds the trees with ``clock_tree_synthesis -buf_list -root_buf`` alone,
takes its slew aim from ``set_max_transition -clock_path`` (50 ps, for the
tree step only), and leaves the SRAM buffers in place before the tree. The
builder balances those buffers as sinks of the register tree by itself: the
nine SRAMs are clocked 301 to 321 ps after the edge at SS, inside the flops'
251 to 333 ps.

Nothing got worse that sign-off judges, and the tree is lighter:

==========================================  ==========  ==========
figure                                      010         011
==========================================  ==========  ==========
tree builder's register skew, SS            18.3 ps     27.3 ps
clk arrival at registers, SS (extracted)    276-357 ps  251-333 ps
worst clock-pin slew, SS / TT (extracted)   55.1 / 43.8 46.7 / 36.5
clock gates stepped up in size              350         235
hold buffers, tree and route                13,361      11,306
setup WNS at SS, global route               +15.3 ps    +13.6 ps
overflowing edges, global route             2           0
router violations                           0           0
cells and taps                              15,395 um2  15,306 um2
==========================================  ==========  ==========

The skew is no longer bounded by an option. Our clock report gives it at
every corner, and sign-off's clock check passed on this run with a port
skew of 14.5 ps.

Partial sign-off
----------------

A sign-off run limited to the checks that could not run on run 009 (the
name clash), with timing and routing, took 9 min 42 s and ended ``SIGNOFF
FAIL``. rtl, equiv, parasitics, slack, power and clocks pass::

    setup_slack_func_SS_ns 0.021541    hold_slack_func_FF_ns 0.006981
    setup_slack_func_TT_ns 0.249519    hold_slack_func_TT_ns 0.015761
    setup_slack_func_FF_ns 0.294367    hold_slack_shift_FF_ns 0.006981
    power_mw 71.24                     macro_power_mw 54.51
    clock_skew_ns 0.030311             clock_slew_ps 27.454

These fail:

===========  =====================================================================
check        finding
===========  =====================================================================
ir           VDD 6.93% (48.5 mV) at ``u_periph_read.u_bank_3.u_macro``, VSS 5.23%
             (36.6 mV) near (167, 36) um, against 3%
routing      15 spacing and end-of-line markers on M4 to M7 against the notch
             obstruction, as in run 009
structure    ``apb_paddr[0]``, ``apb_paddr[1]`` and ``axi_rlast`` are never read
crossings    1,695 crossings without a ``[[crossing]]`` entry (reset
             synchronizers, the APB handshake and the data it holds)
===========  =====================================================================

The SRAMs take three quarters of the power, and the worst drop sits on the
bank in the bottom-right corner, so the grid over the SRAMs is the first
place to look. Structure and crossings ask for entries in the sign-off
configuration or changes to the RTL, not the layout.
