.. ============================================================================
.. index.rst   Documents of the SRE restore engine
.. ============================================================================

============================
SRE Host-Link Restore Engine
============================

The SRE receives eight 64b/66b host-link lanes on their recovered clocks,
aligns them in ``core_clk`` and turns their blocks into 1,024-bit chain
columns that restore saved state into the emulation array and force chosen
bits. It is built in ASAP7 as a top ``sre_top`` with eight placements of the
lane partition ``sre_lane``.

The documents are listed below.

=============================================  =========================================
Document                                       Contents
=============================================  =========================================
`SRE Host-Link Restore Engine Specification`_  design, formats, derivations, floorplan,
                                               clocking and budgets
`SRE Interface`_                               ports, registers, events and the outcomes
                                               where requests meet
`SRE Integration Notes`_                       hand-off views and what the chip provides
`SRE Design Review`_                           review findings, fixes and covering runs
=============================================  =========================================

.. _SRE Host-Link Restore Engine Specification: specification.rst
.. _SRE Interface: interface.rst
.. _SRE Integration Notes: integration.rst
.. _SRE Design Review: design_review.rst
