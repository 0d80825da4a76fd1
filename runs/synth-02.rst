synth-02: synthesis at 800 ps, and the aligner's size in release 3.0
====================================================================

Synthesis now takes the clk_core period from ``CLK_CORE_PERIOD`` and runs at
800 ps for the 1.25 GHz grade, with the MFAS select tree in ``fas_search``
(commit 1717e49). The script, libraries, register policy and dont-use list
are release 3.0's. Each run takes about 10 seconds.

::

  Note: [FLOW-040] 49475 cells, 12151 of them registers, area 29085.1; the clock of 800 ps
  is missed by 6 ps, by an estimate of the layout (wires, clock tree, buffers at the ports)

The estimate's miss is at module borders and ports (a delay-measure count, the
``pl_data`` registers), not in the aligner, and layout met 800 ps (route-11).

=============================  ============  ============
Instance                       3.0 (889 ps)  4.0 (800 ps)
=============================  ============  ============
``u_frame_aligner``            11,624        11,774
``g_slice[0..3]`` (each)       5,329         5,353
``u_history``                  5,454         5,494
``u_csr_core``                 4,494         4,230
``u_slice_tracker``            1,540         1,566
``u_through_bus``              1,584         1,584
others and glue                3,420         3,415
**total**                      **49,432**    **49,475**
=============================  ============  ============

The aligner's size in release 3.0
---------------------------------

Release 2.1 synthesized the aligner at 10,246 cells and release 3.0 at 11,624
with its RTL unchanged. Synthesizing both commits again with the same script
and comparing the grouped netlists by module and cell type showed where:

* ``byte_rotator`` grew from 5,977 to 7,335 cells. Its byte multiplexers came
  out as AO21, OA21 and OAI21 chains (203, 65 and 29 cells in 2.1; 1,131, 767
  and 477 in 3.0) instead of OA331, OA332 and NAND2 gates (492, 990, 495;
  115, 694, 120).
* ``frame_aligner``'s own logic, with the FAS search and the worst path,
  went from 4,264 to 4,284 cells.

Swapping files between the commits located the trigger. 3.0's RTL with 2.1's
``slice_monitor`` and ``tcm_monitor`` gives a rotator of 5,986 cells, 3.0's
RTL with 2.1's ``oh_history`` 7,342, and 3.0's RTL with all three 6,041. The
counter clock gates of the monitors therefore changed how synthesis mapped
the rotator, with no change to the rotator. The clock target is not the
cause: 3.0's RTL at 850, 889, 950 and 1,100 ps gives 7,339, 7,344, 7,312 and
7,344 rotator cells. The first synthesis (runs/synthesis.rst) saw the same
effect when ``TCM_LEVELS`` moved the aligner by up to 2,000 cells. At 800 ps
the rotator's data paths keep 188 ps or more on route-11, so its mapping does
not limit the grade, and it was left to synthesis.

Not done: no run with a constraint or setting that would hold the rotator's
mapping, and no timing of the rotator's two mappings side by side.
