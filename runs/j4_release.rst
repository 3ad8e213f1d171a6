.. ----------------------------------------------------------------------------
.. j4_release.rst    release 2.3 from a clean clone, run J4
.. ----------------------------------------------------------------------------

=====================
J4: release 2.3
=====================

1 Change
========

J4 is the release run of 2.3, from a clean clone of aa9d11e: the flow of
run J3 (``runs/j1_decision.rst``) and ``make signoff`` over eight
releases, 1.0 and 1.3 to 2.3, with 2.2's final DEF among the release DEFs.
aa9d11e differs from the release commit in documents, the pending rows of
2.3's clock edges and the recorded hash of 2.2's DEF.

2 Runs
======

A fresh clone with an empty build folder and the lock folder beside it ran
``make signoff`` on 6 cores for the layouts and eight sign-off runs of 2
cores side by side. ``.ci/run`` ran in another fresh clone with an empty
HOME while ``make signoff`` built its layouts. The results are listed
below.

==================================================  ===========================================
Command                                             Result
==================================================  ===========================================
``make signoff`` (aa9d11e), layouts                 all eight built in about 37 minutes; 2.3's final
                                                    DEF byte-equal to J3's (sha256 2055ae8a),
                                                    2.2's to H2's (584e0036), and the six
                                                    earlier DEFs equal to their recorded
                                                    hashes
``make signoff`` (aa9d11e), sign-off runs           unfinished when the session ended; 47
                                                    minutes in, no check had failed in any
                                                    release, and 2.3 had passed 23 (lock,
                                                    design, size, structure, placement, equiv,
                                                    grid, antenna, frozen, crossings, macros,
                                                    lvs, drc, routing, electrical, parasitics,
                                                    corners, slack, power, rtl, bench,
                                                    coverage, ir), and the project's steps had
                                                    not started
``make release-defs`` (same clone)                  ``runs/release_defs.sha256`` with 2.2's DEF
``make ci`` (``.ci/run``, empty HOME, aa9d11e)      13 of 13 steps passed in 963 s, beside
                                                    the layout builds of ``make signoff``
==================================================  ===========================================

3 What was not run
==================

The sign-off runs of J4 did not finish, so the clean clone gave no verdict
for any release, and the project's steps of ``make signoff`` did not run
there. Release 2.3's verdict and steps are those of the working build (runs
J3, ``runs/j1_decision.rst``), whose layout J4 rebuilt byte for byte.
Release 2.3's ``--release`` run, ``make views``, ``make check-views-cases``
and ``make check-view-drc`` were not run.
