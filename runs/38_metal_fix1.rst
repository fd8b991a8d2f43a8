Run 50: metal fix 1 on revision A
=================================

Run 50 is the first whole sign-off of a fixed revision. It ran ``make
check-base && make signoff-fix-a`` at 3fc1e5c in run 48's clone, with an
empty HOME, from 10:17 UTC. ``check-base`` found both base DEFs equal to the
recorded checksums. The patched copy was made and synthesized, and the ECO
script wrote the same fixed DEF as the working tree (sha256
d91aca6c74e6f906…): 64 spare gates of 12 clusters and two spare flops,
124 nets rerouted, router violations 0, flow setup +30.2 ps and hold
+8.8 ps.

Every one of our own checks beside the command passed (insertion, port
nets, scan chains, scan shift, and the four-state reset of the patched RTL
and the fixed netlist). The command's checks that had ended by 11:56:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 379 s
   PASS  frozen       5 of 5 items passed, 408 s
   PASS  bench        15 of 15 items passed, 633 s
   PASS  lvs          7 of 7 items passed, 659 s
   PASS  coverage     3 of 3 items passed, 723 s
   PASS  gatesim      24 of 24 items passed, 1890 s
   PASS  crossings    4 of 4 items passed, 2144 s
   PASS  power        3 of 3 items passed, 2408 s
   PASS  mutants      2 of 2 items passed, 2434 s
   PASS  drc          3 of 3 items passed, 2537 s
   FAIL  electrical   12 of 13 items passed, 3033 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axi_bready
   PASS  slack        36 of 36 items passed, 3037 s
   PASS  clocks       16 of 16 items passed, 5370 s
   PASS  sdc          20 of 20 items passed, 5371 s
   PASS  macros       19 of 19 items passed, 5453 s

The frozen check found no cell added, removed, resized or moved and 124
nets rerouted, the goals' bounds. The failure is the script's: it takes each
input of the patch logic behind the port's buffer, which is the net that the
base's logic reads, but it recognized only a BUF there. ``s_axi_bready``'s
port cell is an HB1xp67, so a spare gate was wired to the port net itself.
Our own port-net check passed it, since the gate stood 4.4 um from the pin,
within the 10 um that the check allows. The script now takes a BUF or an HB
port cell and stops on an input port without one (78c3be1). Rebuilt, both
revisions' longest port net is 1.5 um, as in the base, with the same 124
nets rerouted and flow timing within 0.1 ps. On revision A's rebuilt layout
the command ran ``--only electrical,frozen,equiv,rtl,structure``, and all
five passed (electrical 13 of 13).

Run 50 is therefore not the fix's sign-off. The whole sign-off of both fixed
revisions, on the rebuilt layouts, is the next run.
