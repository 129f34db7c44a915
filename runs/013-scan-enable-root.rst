013: a root buffer for the scan-enable tree
===========================================

After run 012 the electrical check of the sign-off failed on slew at the top
of the ``scan_en`` tree: five buffers of its top level sat on the port's own
net, which runs across the die, and only the port's driver fed them::

    scan_en_buffer_2_1/A  378 ps against 320 ps (SS, both modes)

The tree is kept out of timing repair since run 010, so nothing mended it
later. ``flow/scripts/scan_enable.tcl`` now builds the levels above the
leaves with a fanout of 6, and puts one BUFx12 at the centre of the top
level, so the port drives one input. The tree now has 1,365 buffers in 5
levels for 22,302 loads.

=========================  ===========  ===========
figure (sign-off)          012          013
=========================  ===========  ===========
electrical                 fail (5)     pass
setup WNS at SS            +26.1 ps     +24.2 ps
hold WNS                   +6.6 ps      +8.3 ps
routing markers            0            0
clocks                     pass         pass
=========================  ===========  ===========

Only electrical, slack, clocks and routing were run on this layout
(``--only``, 10 minutes). It used the netlist of the RTL before the dead
register bits were narrowed.
