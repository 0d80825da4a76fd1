synth-03: synthesis of the eight-macro derivative
=================================================

The derivative is synthesized from the same RTL with ``HISTORY_PAIRED`` set
(``make m8-synth``, commit eba69d1), with release 4.0's script, libraries,
register policy, dont-use list and the 800 ps clock. Only the macro library
(``fakeram7_256x256``) and the define differ. The same run without the define
gave release 4.0's synthesized netlist byte for byte, so the default build is
unchanged.

::

  Note: [FLOW-040] 51340 cells, 12159 of them registers, area 29312.3; the clock of 800 ps
  is missed by 10 ps, by an estimate of the layout (wires, clock tree, buffers at the ports)
  Note: [FLOW-046] the latest path runs from u_payload_stage/pl_data[408]$_DFF_P_/QN to pl_data[408]

Release 4.0's estimate missed by 6 ps at a delay-measure counter. Both misses
are estimates at ports and module borders, not in the history, and 4.0's layout
met 800 ps.

==============================  ==========  ==========  ========
Instance                        4.0         derivative  change
==============================  ==========  ==========  ========
``u_history``                   5,494       7,438       +1,944
``u_frame_aligner``             11,774      11,636      -138
``u_csr_core``                  4,230       4,315       +85
``g_slice[0..3]`` (each)        5,353       5,344       -9
``u_slice_tracker``             1,566       1,574       +8
``u_through_bus``               1,584       1,584       0
others and glue                 3,415       3,417       +2
**total**                       **49,475**  **51,340**  **+1,865**
registers                       12,151      12,159      +8
area (um2, synthesis)           29,085.1    29,312.3    +227.2
==============================  ==========  ==========  ========

The history grows by the 2,048 write-data multiplexer bits (256 a macro) and
the eight ``write_high`` registers, less eight clock gates, eight address
multiplexers of 8 bits and eight enable decodes. The compare select and the
readout select keep their size. The other units move by synthesis following
timing on paths outside the history (aligner -138, CSR +85). The total stays
within the specification's about 50,000 cells and far under sign-off's 75,000.

An earlier form of the compare, a macro select followed by a half select, put
1,024 select loads on ``compare_row[1]`` and took the path to the change flags
to -0.3 ps in synthesis. The single 4:1 select over the four row halves, as in
release 4.0, took that path off the worst list.
