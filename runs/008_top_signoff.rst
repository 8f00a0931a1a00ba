Run 008: first whole sign-off of the block top
==============================================

``signoff run signoff/msch.toml`` took 46 minutes, most of it DRC (177 of 882
windows; 173,145 markers in 14 rules that stock blocks also break).

.. code-block:: text

   SIGNOFF FAIL msch (not signed off): 23 passed; failed: mutants, structure,
   crossings, power, ir, record; open: levels

Setup slack was +52.5 ps and hold +9.7 ps over both modes and corners; DRC,
LVS, placement, routing, clocks, electrical, sdc, equivalence, rtl, gatesim,
coverage and the goals (turnover 22 cycles) passed.

=============  =====================================================  ==============================
Check          Report line                                            Fix
=============  =====================================================  ==============================
structure      2 unread inputs: apb_pwdata[30], apb_pwdata[31]        listed: no register field
                                                                      above bit 29
crossings      82 crossings with no [[crossing]] entry                handshake as synchronizers,
                                                                      transfer copy as qualified
power, ir      fakeregfile_64x64 must be a macro of the layout        SRAMs counted in the
                                                                      partition; each partition
                                                                      adds its own 6.59 mW
mutants        test=config fails on the RTL with no mutant on         the bench changed during the
                                                                      run; see the README
levels         the partition's run was OPEN                           the partition's record row
record         no row for msch                                        a run with --record
=============  =====================================================  ==============================

With the fixes, ``--only power,ir,crossings,structure`` passed all four. The
static drop with each partition's 6.59 mW and 260 source points a rail over the
bump pads is 0.559% on VDD and 0.507% on VSS against the top's 1.5%; with the
partitions' own 0.187% the block stays under 0.75% of the 2% limit.
