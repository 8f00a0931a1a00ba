Run 024: release 1.3 as a patch on the frozen release 1.2 sources
=================================================================

Until commit e880247, ``rtl/``, ``tb/`` and ``model/`` held release 1.3, the
top's layout flow rebuilt release 1.2's top by taking a patch back from them,
and one sign-off configuration judged the ECO'd top. From that commit the
frozen sources are release 1.2's in every byte (``git diff acd32f5`` of
``rtl``, ``tb``, ``model``, ``design.json``, ``tests``, ``designs`` and
``constraints`` is empty). The change of release 1.3 is
``eco/release-1.3.patch``, which ``make release-tree`` applies to a copy under
``build/eco``, and ``signoff/msch_eco.toml`` signs off the ECO with the same
limits, the ``frozen`` table and goals of no cell added, removed, resized or
moved. ``signoff/msch.toml`` is release 1.2's configuration again.

The run had two parts on one ``build/`` folder of a replaced machine, which
started empty.

1. ``make signoff`` in a clone of commit acd32f5 (17:50 to 18:55) built the
   partition and release 1.2's top from their sources and gave SIGNOFF PASS
   for both, with ``record`` compared against release 1.2's figures.
2. The tree of commit e880247 read the same folder. Its top synthesis stamp,
   computed from the frozen RTL, equals the one that the first part wrote, so
   no stage of the base ran again. ``make release-1.2-check final-top
   release-tree final-metal`` then built the ECO (with
   ``checks-top spares-top picture-top-routed sim-checks`` after it), and
   ``signoff run signoff/msch_eco.toml`` and ``make handoff-top check-views``
   followed (18:34 to 19:39, the sign-off waiting about 20 minutes for the first
   part's to end).

.. code-block:: text

   SIGNOFF PASS msch_channel: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS msch: 31 passed; not applicable: frozen, antenna, rebuilt
   release 1.2 sources: all 19 equal commit acd32f5
   metal eco: 24 spares used, 46 nets routed whole, 7 branches
   metal final: marks restored on 288 cells and 30 nets, 24 used spares left unmarked
   PASS  frozen       17 of 17 items passed, 156 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS msch_eco: 32 passed; not applicable: antenna, rebuilt

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 top (``msch``)
     - Release 1.3 top (``msch_eco``)
   * - setup / hold slack
     - +83.4 / +10.1 ps
     - +83.4 / +9.8 ps
   * - power, IR drop
     - 55.55 mW, 0.569%
     - 55.55 mW, 0.569%
   * - synthesized cells (reference netlist)
     - 9,053
     - 9,054
   * - wire length
     - 241,040 um
     - 241,324 um
   * - cells added, removed, resized, moved
     - not judged (no ``frozen`` table)
     - 0, 0, 0, 0; 53 nets routed again (``report.json``)

The release's function runs read the copy: ``make function-eco`` (lock,
design, bench, coverage and mutants of ``signoff/msch_eco.toml``) gave SIGNOFF
PARTIAL with all five passed, ``make bench-selftest-eco`` caught all 19 faults
(``make bench-selftest-block`` all 18 of release 1.2's bench),
``make floor-mutants`` failed the bench on both mutants below 3 and passed it on
the equivalent one, and ``make model-test-eco`` passed 25 tests (release 1.2's
model passes its 23). ``make release-1.2-check-fails`` fails on sources that
carry release 1.3's APB slave. The own checks of the ECO'd top gave the
figures of run 020: flat setup +56.8 ps and hold +10.1 ps, flat insertion
402.0 ps and skew 61.7 ps, and every other check passed; the four-state runs
read the copy's RTL and ID 0x4D530103. The top's hand-off LEF, written from the
ECO'd top, is byte for byte the one written from the base
(``build/msch/base_view/msch.lef``), and the views read back within their
bounds.

Not run here: the release runs (``--release``), which run 025 records, and the
comparison of the base with a build of commit acd32f5, since the base
was that build.
