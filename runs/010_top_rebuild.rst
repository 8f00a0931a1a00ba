Run 010: the block top rebuilt after the column-report change
=============================================================

The column nodes' report valid flags moved to the controller's reset (a fault
that the batch model found after the RTL freeze), so the top was rebuilt from
synthesis with unchanged settings. Global routing then left two gcell edges by
the pair combine of columns 2 and 3 over capacity:

.. code-block:: text

   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks;
   all have free tracks.
   judgement FAIL: overflow on 2 gcell edges

The edges were over the capacity that the layer adjustment of 0.10 on M2 and M3
leaves, not over their tracks. The spine is a tenth full of cells, so every layer
now keeps 0.05 in reserve; the route then had no overflow, setup +38.2 ps and
hold +39.3 ps at SS at global route, and detailed routing ended with no
violation. The block's own checks passed again on this layout (``make
checks-top``).
