Harriero-SRN
============

Harriero-SRN is the segment descriptor rename unit of an x86 server core,
implemented in ASAP7 at 1.05 GHz as one flat block with a pool of 192
entries.

=============================================  ======================================================
document                                       contents
=============================================  ======================================================
`Harriero-SRN interface specification`_        everything seen at the ports and in the configuration
                                               registers, cycle by cycle
`Harriero-SRN design plan`_                    units, memories, clocking, floorplan, power grid, and
                                               the sizes and margins derived
`Harriero-SRN design review`_                  the findings of the plan review and of later work,
                                               and the tests that cover them
`Harriero-SRN integration notes`_              views, pins, budgets, scan and power for chip
                                               integration
=============================================  ======================================================

Measured figures are kept in runs/, with the table of runs and a record of
each run that decided something.

.. _Harriero-SRN interface specification: interface.rst
.. _Harriero-SRN design plan: plan.rst
.. _Harriero-SRN design review: design_review.rst
.. _Harriero-SRN integration notes: integration.rst
