Split macro columns and global routing
======================================

The first global route (``back_end_1.rst``) found no vertical capacity
over the north macro stack. ``flow/macros.tcl`` now splits each stack into a
west column against the west core edge and an east column against the east
edge, so the middle of the core (958 um wide) is a vertical routing channel
from the central band to the sample and FFT channels. Run ``b3`` took the
RTL of a9f7011 with this floorplan, a cell growth estimate of 1.40 and a
macro tap delay estimate of 0.45 ns through the clock tree and global
routing.

Global routing converged at once, in 1 minute 55 seconds:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          532650        155241           29.15%             0 /  0 /  0
   Metal3          933232        272932           29.25%             0 /  0 /  0
   Metal4         1294612        126485            9.77%             0 /  0 /  0
   Metal5         1581803        181556           11.48%             0 /  0 /  0
   Total          4342297        736214           16.95%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 7092691 um

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Congested grid cells at global route
     - Wire length (m)
   * - back-end-1
     - stacks at the west halo
     - 3,859 after 25 iterations, not converging
     -
   * - b3
     - west and east columns
     - 0
     - 7.09

The macro clock taps landed 0.66 to 1.41 ns ahead of their registers
(planned 1 ns). Setup after the tree was -1.06 ns with TNS -35 ns (both
corners loaded, placement parasitics), led by the old step decode into the
work wrapper's data registers, which the RTL of e842952 removes.

The run was stopped in the global-route hold repair. With both corners in
one session the flow gives the ``clk_div4`` registers the slow corner's
latency up to the divider at the fast corner too, and the repair of the
paths from ``clk`` into the output stage inserted over 120 buffers over
25 minutes without moving the worst hold slack from -0.79 ns. The flow's
constraints now leave that hold to sign-off, which times one corner at a
time. Not run in ``b3``: detailed routing and everything after it.
