.. ============================================================================
.. README.rst : ECO revision patch and its bench
.. ============================================================================

=====================================
srio_bridge ECO Revision
=====================================

1. Contents
===========

The ECO revision adds transmitter-controlled flow control to ``link_tx``
(``doc/interface.rst`` section 9, ``doc/plan.rst`` section 6.1). The frozen
RTL in ``rtl/`` stays as it is, and the change is kept here as a patch that
is applied to a copy.

.. table:: Files

   ========================== ========================================================
   File                       Contents
   ========================== ========================================================
   ``srio_bridge_eco.patch``  Unified diff of ``rtl/link_tx.sv``, applied with
                              ``patch -p1`` from the root of a copy
   ``design_eco.json``        The patched RTL in ``build/eco/rtl``, the ECO runs and
                              the base runs that no ECO run repeats
   ``signatures_eco.txt``     Port-trace signatures of those runs
   ``Makefile.eco``           Copy, patch, bench and cell count
   ``link_tx_cells.tcl``      ``link_tx`` synthesized alone, for the cell count
   ========================== ========================================================

2. Recipe
=========

The targets run from the repository root. The copy is rebuilt whenever a
file of ``rtl/`` or the patch changes.

.. code-block:: make

   build/eco/rtl/link_tx.sv: rtl/*.sv eco/srio_bridge_eco.patch
   	rm -rf build/eco/rtl
   	mkdir -p build/eco
   	cp -r rtl build/eco/rtl
   	patch -d build/eco -p1 --no-backup-if-mismatch < eco/srio_bridge_eco.patch

   eco-bench: build/eco/rtl/link_tx.sv
   	python3 scripts/bench_signatures.py --design eco/design_eco.json \
   	    --signatures eco/signatures_eco.txt --build build/bench/eco

   eco-base-signatures: build/eco/rtl/link_tx.sv
   	python3 scripts/bench_signatures.py --rtl build/eco/rtl --build build/bench/eco_base

They are run as below.

.. code-block:: sh

   make -f eco/Makefile.eco eco-bench            # ECO runs on the patched RTL
   make -f eco/Makefile.eco eco-base-signatures  # base runs, base signatures
   make -f eco/Makefile.eco eco-bench-case       # ECO runs must fail on rtl/
   make -f eco/Makefile.eco eco-cells            # link_tx alone, base and ECO

``eco-base-signatures`` must pass with the signatures of
``tests/cases/signatures.txt``, because a partner that sends the
receiver-controlled code sees the base revision's behaviour.
``eco-bench-case`` runs the ECO runs on the unpatched RTL and passes only
when the reference count reports a start that the count forbids.

The ECO revision's sign-off bench, its mutants and its coverage run on
``design_eco.json``. The ECO runs first caught 18 of 30 mutants, and most
survivors lay in the tag pool and in queue handling of ``link_tx``, which
no ECO run fills, so the base runs ``tags`` and ``full`` run there too.
Sign-off takes at most 12 runs, which leaves no room for the other base
runs. Their signatures in ``signatures_eco.txt`` were recorded from the
patched RTL and equal the base revision's.
