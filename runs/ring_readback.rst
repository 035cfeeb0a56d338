Ring readback selects
=====================

With the antenna, slew and npc.2 fixes of the first full sign-off in place
(run layout_c, on the RTL of commit 005d6b0 with the layout scripts that
commit ebdb5f0 took in), the layout still missed setup at ss on the ring
readback paths, and the repair after global routing could not mend them::

    u_window_lookup.ring_read_data[9]$_DFF_P_/D     14.92   15.40   -0.48 (VIOLATED)
    u_config.core_read_data[19]$_DFF_P_/D           15.26   15.73   -0.47 (VIOLATED)

Both paths start at the command address. One runs through the decode of the
mask word address into a 33-to-1 mux of the mask words, which lie along the
whole west band; the other through the map number into an 8-to-1 mux of the
window words, which are captured at the memory pins in all six macro rows.
Each decoded select fans out to 32 bits a word across the die, so repair had
strung up to ten slew buffers on it. The launch register also sat 0.6 ns
later on the tree than the capture register.

The selects are now registered one-hot. The mask select is decoded from the
ring address on its way into the command copy, like the register selects,
and the window map select is held from the start of each map access until
the next. Each mux then starts at a register, and the decode and its fan-out
leave the path. The command address is stable for the whole access, so the
port behaviour is unchanged. The bench, coverage and mutant checks were run
on the new RTL: all nine runs pass, coverage stays at 100% of lines and
branches, and mutants stay at 30 of 30 and 19 of 20.

============================== ================== ==================
Setup slack, func ss (ns)      before (layout_c)  after (layout_d)
============================== ================== ==================
After global-route repair      -0.485             +0.689
After detailed routing         -0.511             -0.039
After the routed repair step   -3.009             +0.180
Sign-off                       not run            +0.42 (signoff_second)
============================== ================== ==================

The layout_c repair step made setup worse, to -3.0 ns, because the decap
cells that fill every gap of three sites stayed in place (the fill removal
leaves them), so the 459 buffers of a slew repair with a 20% margin were
legalized up to 362 um away. The repair step now removes decap and fill
before it places anything, and repairs slew and load with a 10% margin.
