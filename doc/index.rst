Modra-RPU documents
===================

Modra-RPU is a RAID-6 parity update engine in ASAP7 at 1.2 GHz. It takes the
new and the old data of a 512-byte small write and the old P and Q of its
stripe, and returns the new P and Q.

================================================  =====================================================
Document                                          Contents
================================================  =====================================================
`Modra-RPU interface <interface.rst>`_            ports, credits, encodings, ordering, errors, reset
`Modra-RPU plan <plan.rst>`_                      units, pipeline, sizes, floorplan, clocking, budgets
`Modra-RPU design review <design_review.rst>`_    review cases, their fixes and the runs that cover them
`Modra-RPU floorplan note <floorplan.rst>`_       partition placement and pin maps as built
`Modra-RPU integration notes <integration.rst>`_  what the chip needs: clock, reset, ports, power, scan
================================================  =====================================================
