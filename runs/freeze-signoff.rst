Whole sign-off at the RTL freeze
================================

The RTL frozen at 161aded, with the outline fixed at 1308.48 x 1961.82 um,
was rebuilt from synthesis to GDS (`make gds`) and given to the whole
sign-off run with its figures recorded (commit 79e7fb6). The bench now builds and
passes in the sign-off simulator, so every check could run::

    SIGNOFF PASS gudgeon: 29 passed; not applicable: frozen, rebuilt, levels,
    faults, record

================================= ==========
figure                            value
================================= ==========
setup slack, func, slow (ns)      0.423
setup slack, shift, slow (ns)     0.876
hold slack, func, fast (ns)       0.074
hold slack, func, slow (ns)       0.264
clock skew (ns)                   0.207
port skew against the mean (ns)   0.117
clock slew, typical (ps)          59
power, workload (mW)              43.3
static drop (%)                   0.07
DRC markers, router violations    0, 0
synthesized cells                 55,834
placed cells                      63,667
placement utilization (%)         62.7
lines / branches covered (%)      94.9 / 95.8
mutants caught (%), all / control 86.7 / 85.0
FIGURE scan_ms                    51,858
FIGURE voxel_latency_cycles       2
FIGURE intake_stall_cycles        0
================================= ==========

The project's own checks then ran on the final netlist and layout with the
sign-off run's parasitics. The scan shift passed through all eight chains
once the chain tracer accepted the inverter pairs that repair put on the
buffered test_mode net (it had stopped at the scan_out gates of chains 1 to
7). The four-state run showed no unknown control output on the RTL or on the
netlist. The clock check found u_band_ram3 clocked 0.725 ns ahead of its DOUT
registers at the slow corner, 25 ps past the project's own window of 0.3 to
0.7 ns; the other SRAMs lead by 0.44 to 0.55 ns. Setup and hold into and out
of every SRAM pass in sign-off, so this stays as a pending row of the own
check rather than a new layout before the hand-off.

Not checked: the kit's extra DRC rules and density (decks.extra_rules is
false at this size), and a drop analysis with the chip's real feed points
(the grid is fed over every TopMetal1 strap, so 0.07% is optimistic).
