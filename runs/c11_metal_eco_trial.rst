..
   ===========================================================================
   c11_metal_eco_trial.rst : release 1.4's metal change tried on t37
   ===========================================================================

=========================================================
Run m1: the metal-only change tried on a copy of t37
=========================================================

The change of specification section 9.6 (SKIP_EMPTY in CTRL[1] and
REVISION in INFO[19:16], made with spare cells) was made by the scripts
in flow/metal_eco/ on a copy of run t37's routed top (release 1.3's first
candidate, commit 0a5c3a0). Each session of flow/metal_eco/run.sh was
run by hand in its order, at one or three threads; the scripts are not
yet joined to make, and nothing of the candidate's build was written.

Taps and spares
===============

Every tap is found from register, port or spare names, and its cone is
evaluated from the cells' Liberty functions with the registers as
leaves, on 4,000 random vectors. That is a simulation, not a proof. On
t37 every tap matched the function that section 9.6.2 expects, under
other net names than t36's (review row R47). With the CTRL index decode
moved from address bit 3 to bit 4 in a copy (cone_negative.tcl), the
script stopped:

.. code-block:: text

   FAIL the cone of write_enable_n (u_regfile/_0608_) differs from ...

The change makes 16 nets and changes 39, 35 of which carry wire. No cell
was added, moved, resized or removed (207,340 before and after). The
spare flip-flop keeps its clock leaf, reset, scan enable and chain
place. The taken spares are listed in eco/taken_spares.txt, which the
script writes.

Route and wires
===============

In a scratch session every other net (24,103) was held as special wires
with its pins taken off (``trunk::hold_wire``), only the changed nets
were routed on Metal1 to Metal5, and their wires were spliced into the
patched database. The comparison of every unchanged net passed, and
failed on a copy with one wire point moved by 0.48 um:

.. code-block:: text

   wire_compare: 24101 unchanged nets, 428603 shapes compared, 0 nets differ
   wire_compare: 0 nets differ on TopMetal1 or TopMetal2
   wire_compare: 207340 cells before, 207340 after, 0 differ
   wire_compare: PASS

One Metal2 spacing marker is left, between ``eco_frame124`` and the held
scan enable net ``u_formatter/net3432`` at the D pin of
``ser_frame[124]``; two mends in the scratch database left it. No diode
was added and OpenROAD's antenna check found no violation; the worst
changed net is ``eco_send_far`` at a ratio of 97 against 200.

Timing
======

The result was extracted and timed by 0a5c3a0's eco_check.tcl one corner
and mode to a session, with its delay-cell mend left out (the same
scripts give t37's own figures exactly). The figures are in ns.

==================================== ========== ==========
Figure                               t37        Change
==================================== ========== ==========
Setup, slow, func                    +0.6877    +0.6702
Hold, fast, func and shift           +0.0586    +0.0572
axi_clk less core_clk, slow / fast   +0.005 /   -0.003 /
                                     -0.037     -0.040
core_clk register skew, slow         0.4028     0.4031
Clock net slew, slow                 0.2570     0.2570
New path into SKIP_EMPTY, hold, fast --         +0.087
==================================== ========== ==========

The setup loss comes from the launch clock of the worst path, 21 ps
later: the new long wires run beside the ``core_clk`` trunk net
``clknet_1_0_4_core_clk_registers`` in the north strip and add 14 fF of
coupling to it. The hold of the path from ``access_wdata[1]`` into
SKIP_EMPTY is +0.087 ns, under section 9.6.4's no-wire estimate of
+0.102 ns on t36 and above the 0.030 ns target.

Sign-off's logic checks
=======================

A scratch configuration with the change's settings (the patched RTL
synthesized by the top's own synthesis script as files.synth, m1's
database, t37's as the ``[frozen]`` start, no GDS) ran sign-off's logic
checks alone:

.. code-block:: text

   equiv      170 of 170 outputs and 3,446 of 3,446 registers proved against the patched RTL's synthesis
   rtl        170 of 170 outputs and 3,448 next states against the patched RTL
   structure  7 of 7 items passed
   frozen     9 of 9 kept items, 0 cells added, removed, resized or moved, 39 nets routed again

Both proofs hold scan_en and test_mode at 0 and leave the eleven scan
outputs out, as the top's configuration does.

The Metal2 marker stayed after a keep-out above the pin and a Metal1
approach. The held stub of ``u_formatter/net3432`` is drawn 0.28 um from
the new via's pad, where the kit asks 0.21 um, and every marker's edge
lies half a wire width past the stub's drawn end, so the router reads the
held special wire longer than it is. With that net given back as an
ordinary wire and ``eco_frame124`` where it was, the router reported no
violation and left the net's wire unchanged. No DRC deck was run on it.

Not done
========

The marker above, judged by the kit's deck; a keep-out beside the trunks
for the long nets; the rest of the change's sign-off (spare check with
the taken spares, DRC, LVS, timing, rule report, the stricter antenna
deck, scan flush and four-state reset); a GDS; and the make targets. The change will be made
again on release 1.3's declared database, whose names may differ from
t37's.
