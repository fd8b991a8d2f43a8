Runs 64 and 65: macro clock leads of the routed database
=========================================================

The clock-tree stage aims each macro's clock at 110 ps (at SS) ahead of the
mean clock latency of the flops that launch into the macro, and prints the
leads that it reaches on its placement estimates. Run 56's tree stage read
65.1 to 95.8 ps on ten macros and 155.9 and 156.3 ps on the residue's low half
and the link macro. This run reads the leads of the routed database that was
signed off.

``make macro-leads-a`` and ``make macro-leads-b`` at 5fbd24f, on 2026-12-26,
on run 56's build in the working clone (the hand-off views of both revisions,
rewritten from run 56's databases by that make). ``scripts/macro_leads.tcl``
reads each view's netlist, its SPEF of the corner and its functional
constraints with the open timer, one corner to a session. Arrivals are the
timer's late rising arrivals under the constraints' 5% derate, in ps. Launch
and capture are the mean clock arrivals at the flops that launch into the
macro's inputs and that capture from its outputs; the lead is launch less the
macro's clock arrival, and the read gain is capture less it. Excerpt of the
output of ``make macro-leads-a``:

.. code-block:: text

   corner ss worst setup 41.7 hold 33.7
   corner macro                                 launchers launch capturers capture clock  lead read_gain
   ss     u_ingress/u_residue/u_sram_high/u_macro    1124  283.1       512   286.1 213.4  69.7      72.7
   ss     u_ingress/u_residue/u_sram_low/u_macro     1124  283.6       512   286.9 132.9 150.7     154.0
   ss     u_store/u_bank0/u_ram0/u_macro              806  285.5       256   279.3 203.7  81.7      75.6
   ss     u_store/u_bank0/u_ram1/u_macro              806  282.2       256   281.1 189.6  92.6      91.5
   ss     u_store/u_bank1/u_ram0/u_macro              806  288.1       256   288.1 196.3  91.8      91.9
   ss     u_store/u_bank1/u_ram1/u_macro              806  288.6       256   295.1 201.4  87.2      93.7
   ss     u_store/u_bank2/u_ram0/u_macro              806  283.2       256   283.2 195.3  87.9      87.9
   ss     u_store/u_bank2/u_ram1/u_macro              806  282.8       256   284.5 194.5  88.3      90.1
   ss     u_store/u_bank3/u_ram0/u_macro              806  282.1       256   281.8 196.1  86.0      85.7
   ss     u_store/u_bank3/u_ram1/u_macro              806  283.3       256   281.8 201.7  81.6      80.0
   ss     u_store/u_desc/u_ram/u_macro                157  293.8        64   294.5 208.2  85.6      86.2
   ss     u_store/u_link/u_ram/u_macro                 45  278.5         8   291.0 126.9 151.6     164.1
   corner ff worst setup 270.6 hold 9.7
   ff     u_ingress/u_residue/u_sram_high/u_macro    1124  195.3       512   195.5 151.0  44.3      44.5
   ff     u_ingress/u_residue/u_sram_low/u_macro     1124  196.5       512   198.2  90.5 106.0     107.6
   ff     u_store/u_bank0/u_ram0/u_macro              806  196.7       256   189.4 143.0  53.8      46.4
   ff     u_store/u_bank0/u_ram1/u_macro              806  193.3       256   191.8 134.7  58.5      57.1
   ff     u_store/u_bank1/u_ram0/u_macro              806  198.9       256   200.3 136.4  62.5      63.9
   ff     u_store/u_bank1/u_ram1/u_macro              806  199.2       256   207.9 141.0  58.3      66.9
   ff     u_store/u_bank2/u_ram0/u_macro              806  194.0       256   192.6 135.3  58.7      57.3
   ff     u_store/u_bank2/u_ram1/u_macro              806  193.1       256   196.2 134.2  58.9      62.1
   ff     u_store/u_bank3/u_ram0/u_macro              806  191.2       256   193.6 135.9  55.3      57.7
   ff     u_store/u_bank3/u_ram1/u_macro              806  190.6       256   193.4 141.1  49.5      52.3
   ff     u_store/u_desc/u_ram/u_macro                157  206.2        64   207.1 146.5  59.7      60.6
   ff     u_store/u_link/u_ram/u_macro                 45  188.7         8   205.7  85.6 103.1     120.1

The columns are narrowed here; the figures are the log's
(``build/views/a/run/leads_ss.log`` and ``leads_ff.log``). Revision B's
output is the same to the tenth of a picosecond but for the descriptor
macro's clock arrival at SS, 208.3 ps, which leaves its lead at 85.6 ps; its
worst setup in these sessions is 26.1 ps at SS and 215.7 ps at FF (the
sign-off's figures are in the record of runs 60 to 63).

What it decided:

- The leads of the signed-off layout are 69.7 to 92.6 ps at SS on ten macros
  (the eight bank macros, the descriptor macro and the residue's high half)
  and 150.7 and 151.6 ps on the residue's low half and the link macro. The
  routed leads are within 6.1 ps of the tree stage's on every macro.
- At FF the leads are 44.3 to 62.5 ps and 106.0 and 103.1 ps: 0.61 to 0.70 of
  the SS figures, where the specification had taken 0.47.
- The specification's hold table at the macros, the residue read and the bank
  read path are worked at these figures (specification, Hold at the macros;
  One-cycle loops; Bank read path).

Run 65: the layout rebuilt after the lead's comment
---------------------------------------------------

Run 64's figures show that a lead shrinks at FF to 0.61 to 0.70 of its SS
figure, where the comment on the lead in flow/settings.tcl said about half.
The comment now points to the specification (c234a60). flow/settings.tcl is
an input of every layout stage from the floorplan on, so the layout was
rebuilt: ``make final revb LAYOUT_CPUS=8-14`` in a clean clone of c234a60
with an empty HOME and no build folder, from 12:01 to 12:16 UTC, beside run
63. Every stage ran, and both final DEFs are byte for byte run 56's (sha256
0be45a15a05e5710… for revision A and bdc13f7130e16780… for revision B), so
run 57's and run 60's sign-off stands for c234a60.
