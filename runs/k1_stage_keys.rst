K1: stage keys with thread count and tool versions
==================================================

Commit c32bf21 adds the thread count (``NUM_CORES``), the OpenROAD version
(every stage), the Yosys version (synthesis), the KLayout version (final
stage) and a hash of the ORFS makefiles and scripts to every stage key, and
narrows the tile's synthesis to its own five RTL files. Each key now holds
lines such as::

    tool openroad=26Q2
    tool orfs=<sha256 of the ORFS makefiles and scripts>
    tool yosys=Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
    passed NUM_CORES=8

``make stages-test`` changes the thread count from 4 to 8 and back, puts a
wrapper ``openroad`` that prints another version in front, and refuses a key
without a thread count, with a tool that cannot run and with an empty
``KLAYOUT_CMD``. It was seen to fail with the thread count left out of the key,
with the thread count keyed as a constant, and likewise with the OpenROAD
version.

Which stages a comment reruns
-----------------------------

Run K1 copied the results of run E1 (both levels) into an empty build folder,
stamped them with ``make tile-stamp`` and ``make section-stamp``, and then
listed the stages with ``make -n tile-views section-final``, which works the
keys out and names every stage that would run. Nothing of the physical flow
was run.

.. list-table::
   :header-rows: 1

   * - change
     - stages that would run
   * - none
     - none
   * - a comment line added to ``rtl/srf_section.sv`` (top only)
     - section synthesis to final; no tile stage, and the insertion delay is
       kept
   * - the comment taken out again
     - none
   * - a comment line added to ``rtl/srf_hop.sv`` (tile)
     - tile synthesis to views, then section synthesis to final
   * - ``TILE_CORES=4``
     - tile synthesis to views only
   * - ``SECTION_CORES`` other than the stamp's
     - section insertion delay, synthesis to final
   * - a wrapper ``openroad`` with another version
     - every stage of both levels
   * - a wrapper ``klayout`` with another version
     - tile final and views, section final

Key script lines for the top-only comment::

    section-synth: inputs changed: rtl/srf_section.sv
    section-floorplan: inputs changed: synth.key
    ...
    section-final: inputs changed: route.key

A tile RTL change also lists the top's synthesis directly, because the top's
synthesis reads every file of ``rtl/files.f``; the tile's new views would
rerun it in any case.
