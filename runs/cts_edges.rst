..
   ==========================================================================
   cts_edges.rst
   Clock trees on the edge-placed floorplan
   ==========================================================================

==============================================
Run cts-edges: Clock Trees without Nested Gates
==============================================

On the first placement of the edge-placed floorplan the tree builder gave a
latest register arrival of 2.947 ns, against the limit of 2.7 ns::

    clk        slow  mean 2.594  min 2.333  max 2.947  spread 0.614 ns  (7701 registers)

A count of the delay buffers on each register's clock path showed that the
tree builder had padded nearly every branch up to one branch, which had
none. That branch ran through two clock gates in series, the SISO's own gate
from the RTL and a gate that synthesis had inferred behind it, each followed
by a tree of its own::

    0.54    5.62 v u_siso_inner.u_core.u_control.u_clock_gate.u_gate/GCLK (sg13g2_slgcp_1)
    0.17    6.32 v _42267_/GCLK (sg13g2_slgcp_1)
    0.18    6.68 v u_siso_inner.u_core.u_beta_reverser.rows[0]$_DFF_P_/CLK

Two fixes were tried on that placement first. Trimming delay buffers from
the latest branches (now a step of the stage) removed one or two before the
earliest register would have moved earlier, and the latest arrival fell to
2.787 ns. Moving each clock gate to the centre of its sinks before the tree
was built changed nothing measurable and was dropped.

Synthesis now infers gates only for registers clocked straight from the
clock ports, 57 gates in place of 93, and the 5,340 registers behind the
three SISO gates keep their enables as multiplexers (+17,600 um2). The tree
as built on the new placement::

    clk        slow  mean 1.909  min 1.694  max 2.085  spread 0.391 ns  (7701 registers)
    s_axi_aclk slow  mean 1.005  min 0.972  max 1.035  spread 0.063 ns  (179 registers)

The lower tree left the SRAM branches late. With sg13g2_buf_8 repeaters
every 400 um the branch to E0, 2.1 mm from the clock port, arrived 0.40 ns
after the planned 1.0 ns advance. Repeaters of sg13g2_buf_16 every 600 um
brought it to 0.844 ns, inside the 0.8 to 1.2 ns of the review's finding
R11, and the stage now accepts a branch down to 0.82 ns.

The table compares the two trees as built, at the slow corner with
placement parasitics.

=====================================  ==============  ==============  ==========
Figure                                 Nested gates    Single gates    Target
=====================================  ==============  ==============  ==========
Clock gates                            96              60
clk mean register arrival              2.594 ns        1.909 ns
clk latest register arrival            2.947 ns        2.085 ns        2.7 ns
clk register spread                    0.614 ns        0.391 ns
=====================================  ==============  ==============  ==========

The figures after repair, legalization and routing are in the run table.
