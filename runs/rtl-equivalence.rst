Equivalence runs without an answer
==================================

Three checks of the RTL against its netlist ran for 10 to 41 minutes and
ended without an answer (exit 2), first on the placed netlist, then on the
synthesized one:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers
   was found; name the reset, which may be rst_n=0
   diagnosis: 10457 registers of the golden stayed unknown

Naming the reset and letting the reference's one x take any value cut the
unknown registers to 4,070, but the search still used up its budget after
41 minutes. The cause was not in the check: the RTL was being edited while
the flow ran, and the placement target did not redo synthesis, so the
reference came from newer RTL than the placed netlist.

Fix: the ``equivalence`` target now depends on the whole ``place`` target,
so the reference, the netlist and the placement come from one build. On a
copy of the RTL taken for the purpose, the flow from synthesis to the proof
took 69 s, and the plain job (no reset named, every x of the reference held
to all its values) proved the placed netlist in 11 s.

We also tried synthesis that leaves out the rewrites that are hardest to
prove. On the same RTL it made timing worse and the proof needs it not:

.. list-table::
   :header-rows: 1

   * - Synthesis
     - setup worst / total at SS (ps)
     - cells after placement, cell area
     - proof of the placed netlist
   * - as committed
     - -58.8 / -219.4
     - 106,160, 14,143 um2
     - 11 s
   * - hardest rewrites left out
     - -72.0 / -1,299.5
     - 106,822, 14,160 um2
     - passed

The job's time budget is now 900 s, so a mismatch ends a CI run early.
