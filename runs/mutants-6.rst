mutants-6: sharper bench checks for the surviving mutants
=========================================================

The mutant check (``signoff run signoff/LEVEL.toml --only mutants``) was
run at every level on the RTL of ``0e3e16e`` with the bench of ``875c49a``,
and each survivor was traced to
what it changes at the pins. Where the specification or the interface
document states a rule that the change breaks, the bench got a check of
that rule; the RTL was not touched.

==========  ==================================  ===============================================
level       survivor                            outcome
==========  ==================================  ===============================================
top 6       lane 1 send order, block index      caught: tiles 64 to 67 (``tests/cases``) make
                                                the last block still packing when it is sent,
                                                and the saved image check fails
top 7       lane 0 reload queue full test       caught: back-to-back 2:1 reloads must take at
                                                most 64 cycles a tile (70.86 with the fault)
top 101     reload distributor pointer          caught: a reload alone in the stream unit
                                                reserves no reorder-buffer entry
                                                (``STREAM_STATUS`` 15:8 reads 0x3F)
top 17      fourth reload place                 equivalent: the sequencer holds three reloads
                                                a lane (rule H6)
top 27      ``SAVES_DONE`` carry, byte 1        not checked: shows only at the 65,536th save
stream 5    header place full test              caught by the 64-cycle reload check (64.86)
stream 14,  header place in mid group           equivalent: a lane sends its four headers
108                                             one a cycle
stream 104  descriptor queue full test          equivalent: that queue empties first
lane 0,     performance only                    no stated bound broken; every figure stays
30, 92                                          at or below 64
lane 101    one-cycle reset                     cannot occur: partition resets last two
                                                cycles or more
==========  ==================================  ===============================================

Caught after the new checks, each seen to fail on its mutant applied to
a scratch copy and then counted again by the mutant check:

======  ============  ============
level   all 30        control 20
======  ============  ============
top     26 to 28      19 to 20
stream  28 to 29      18 to 18
lane    28 to 28      18 to 18
======  ============  ============

The bench figures are unchanged (save 64.00, reload 63.71, release 17,
dense 41), and the RTL runs take 6.3 s in place of 5.3 s. The new
64-cycle check holds at the bench's own seed only; over other seeds of
the memory's read order the reload figure reaches 66.79 (``bench-8``).
The carry out of the done counters' low 16 bits is still not exercised.
