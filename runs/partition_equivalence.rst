Partition equivalence at depth 3
================================

The landing check at commit 1c5e2d4 failed in its equivalence step. The checker compared the placed,
scan-stitched partition with the RTL for 850 s and ended without an answer (exit 2):

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found;
   name the reset, if there is one

The same job had passed at a bank queue depth of 2. The reference writer's findings gave the cause:

.. code-block:: text

   x g_bank[0].u_bank.u_queue.out_data
   warning rtl/rib_bank_queue.sv:84: this read of entries can pass the end of [0:2]

At a depth of 3 the two-bit read index of each bank queue has a fourth value. No reset reaches it,
but the array read gave x there in the RTL and an arbitrary value in the netlist, so a netlist that
powers up in that state could not be matched to any state of the RTL. Naming the reset in the job
and letting registers without a reset be chosen after it did not finish within 1,080 s either.

The read now walks the entries and returns entry 0 for an index past the last one (commit 5a112ca).
The reference then has no x finding, and the synthesized partition was proven equal to the RTL in
about two minutes with the unchanged job (registers free, no reset named). Synthesis gives 30,943
cells, against 31,186 before.

=========================================  ======================  ==================
comparison                                 before                  after
=========================================  ======================  ==================
RTL against placed netlist, landing check  no answer after 850 s   see the run table
RTL against synthesized netlist            no answer after 420 s   equal, about 120 s
x findings in the reference                9                       0
=========================================  ======================  ==================
