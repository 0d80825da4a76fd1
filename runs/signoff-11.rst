signoff-11: release 3.0 on the working build
============================================

``make signoff SIGNOFF_ARGS=--record`` on the working build of commit
7590901 rebuilt the views, ran the own checks, built release 1.0 from its
commit for the frozen check and ran the full sign-off of ``signoff/dfr.toml``
on route-10. It ended in SIGNOFF PASS (30 checks passed; antenna, rebuilt and
levels not applicable; record written, not compared):

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 196 s
   PASS  equiv        6 of 6 items passed, 201 s
   PASS  slack        36 of 36 items passed, 270 s
   PASS  bench        17 of 17 items passed, 290 s
   PASS  rtl          6 of 6 items passed, 839 s
   PASS  power        4 of 4 items passed, 1153 s
   PASS  ir           2 of 2 items passed, 1252 s
   PASS  drc          3 of 3 items passed, 1332 s
           note: the deck ran on 92 of the die's 459 windows; --seed draws others
   PASS  gatesim      24 of 24 items passed, 1380 s
   PASS  mutants      2 of 2 items passed, 1476 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       11 of 11 items passed, 445 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dfr: 30 passed; not applicable: antenna, rebuilt, levels, record

Figures: power 95.02 mW (macros 66.28 mW), setup +83.1 ps at SS (shift
+814.5 ps), hold +5.1 ps (shift, FF) and +9.0 ps (functional, FF), IR drop
1.48% on VDD and 1.58% on VSS, coverage 99.5% of lines and 97.4% of
branches, mutants 29 of 30 and 20 of 20, 49,416 synthesized cells, wire
length 822,413 um. The layout, the own checks and the comparison with
releases 2.0 and 2.1 are in ``runs/route-10.rst``. The rows of the revision
3 ECO configuration, which left the source, were taken out of
``runs/signoff.csv``; they stand at commit 05f0acf.

The surviving mutant is number 30 of the draw: bit 0 of a constant inverted
in ``tag_row == ROW`` for ``u_history.g_port[3]`` (``rtl/oh_history.sv``).
``route-10.rst`` explains why the testbench misses it.
