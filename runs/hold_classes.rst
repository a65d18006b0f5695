Hold buffers by class
=====================

The tree stage of rebuild1 reported 6,736 hold buffers at 2,713 endpoints
and global route 511 more.

.. code-block:: text

   [INFO RSZ-0046] Found 2713 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6736 hold buffers.

The buffers that the resizer names ``hold*`` were counted on each database,
following each buffer's chain of hold buffers to the pins that it reaches.
A buffer counts as an SRAM input if any of those pins is a macro pin, as a
scan-chain neighbour if one is a register's SI pin, as register data if one
is another register input, and as other when it reaches only logic, clock
gates or ports. The count was made in an OpenROAD session that is not part
of the flow.

.. list-table::
   :header-rows: 1

   * - Class
     - rebuild1 tree
     - rebuild1 routed
     - Trial A tree (bank buffers)
   * - SRAM data and address inputs
     - 0
     - 0
     - 0
   * - scan-chain neighbours (SI)
     - 2,137 (155.8 um2)
     - 2,416 (176.1 um2)
     - 2,168 (158.0 um2)
   * - register data
     - 784 (57.2 um2)
     - 786 (57.3 um2)
     - 777 (56.6 um2)
   * - other
     - 597 (43.5 um2)
     - 642 (46.8 um2)
     - 597 (43.5 um2)
   * - total named ``hold*``
     - 3,518 (256.5 um2)
     - 3,844 (280.2 um2)
     - 3,542 (258.2 um2)

Only 3,518 of the 6,736 buffers that the tree stage reported are still named
``hold*`` on its database. Where the rest went (renamed, or removed by a
later step of the same repair) has not been traced, so the table covers
the named buffers only.

Six in ten of the named buffers sit on scan-chain hops, where one
register's output drives the next register's SI pin with no logic between
them. The flow times shift and func in one session, so every hop is a hold
path at 10 ps uncertainty plus the 10 ps repair margin, and a hop between two
leaves of different latency needs delay. The chains are stitched by location
at global placement, before the leaves exist. The cause therefore lies in
the stitching order, and the fix would restitch each chain by clock leaf after
the tree, or stitch from the tree builder's sink clusters. Neither has been
done.

No hold buffer serves an SRAM input, so the routed miss at u_pcs0's bank
write data (-3.8 ps at FF in rebuild1) is a bank clock that arrived later
after routing than the tree's estimate had it. With the bank buffers of the
clock branches record, the bank clocks no longer hang on a loaded leaf, so
their routed arrival should follow the estimate more closely. That is judged
only once the design is routed again.
