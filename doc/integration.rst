..
   ==========================================================================
   integration.rst
   Notes for placing the decoder macro in the receiver
   ==========================================================================

=====================================
HCCC Decoder Macro: Integration Notes
=====================================

1 Placement
===========

The receiver places four instances of ``hccc_decoder`` in a row, abutted west
to east, all in orientation R0. The chain inputs of an instance are on its
west edge and its chain outputs on its east edge, on Metal3 at identical
offsets, so each output pin meets the matching input pin of the east
neighbour at the shared edge with no routing at the top. The north-east notch
of each instance holds the top's frame-buffer SRAM for that instance, and the
macro draws nothing there. The LEF states the notch as the macro's outline
less the notch. The outline is frozen, and its size and the notch's position
are given in the specification, section 9.

The west inputs of the first instance and the east outputs of the last are
driven and loaded by the top. An unused chain input must be tied inactive
(``llr_in_valid`` and ``dec_in_valid`` at 0), and an unused chain output's
ready must be tied to 1.

2 Clocks
========

``clk`` and ``s_axi_aclk`` enter on the south edge. ``s_axi_aclk`` must be
``clk`` divided by two, with each rising edge within 0.5 ns of the coincident
rising edge of ``clk`` at the macro's pins, at every corner. The macro's
timing closes only inside that window, which its constraints state as source
latency. In shift mode both clocks are driven from the tester at 50 ns and the
divider is bypassed.

The macro's own clock trees have an insertion delay of at most 2.7 ns, and
the Liberty models carry it, so the top balances its tree to the macro's clock
pins from the models.

3 Resets and start-up
=====================

``rst_n`` and ``s_axi_aresetn`` are asynchronous at the pins and are
synchronized inside. Each must be held low for at least 8 core cycles with its
clock running. After both have ended, software writes the frame set and
APPLY, then sets ENABLE by a second APPLY, or in the same one.

4 Tags
======

Each instance must be given its own TAG before frames arrive. Frames for an
instance whose ENABLE is 0 pass east and leave the row, so the top must drop
or count them there. Software changes TAG only between frames (Interface
Specification, section 2.1).

5 Supplies
==========

VDD and VSS are TopMetal1 vertical straps, which the top joins from
TopMetal2. TopMetal2 belongs to the top over the whole macro. The static IR
drop limit of 3% per rail applies to the macro and the top together, so the
top's share is what the macro's own drop leaves.

6 Hand-off views
================

The views below are built by ``make views`` from the routed database.

===========================  ====================================================
View                         Content
===========================  ====================================================
GDS                          Full layout with the SRAM macros
LEF                          Outline with the notch, pins, obstructions to Metal5
                             and TopMetal1, supply pins on TopMetal1
Liberty (slow, typ, fast)    Boundary timing, each corner written alone
Netlist                      Final Verilog netlist
SPEF                         Extracted parasitics at each corner
SDC                          The functional-mode constraints
===========================  ====================================================
