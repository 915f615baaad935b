mutants-1 and mutants-2: the Yosys-read design did not pass the testbench
=======================================================================

The mutant check reads the RTL with Yosys, writes it back and runs the
testbench on it with no mutant on before it draws any. On commit ``dc62f97``
that first run failed::

    error run: with no mutant on, run test=workload of zsr_tb does not pass on the RTL
    as Yosys reads it: BENCH FAIL AW at 0010000200 length 9, expected 0010000200 length 16

The saved header beat held only one block header in four. The stream unit
wrote each header into a word of a memory array with a part-select at a
variable offset (``group[w][16*i +: 16] <= ...``), which Yosys reads
differently. The header places became one flat register vector with a
constant select per place.

The second run (``mutants-2``) got further and failed on payload data::

    BENCH FAIL save of tile 0 to 0010000000: beat 6 is 4c6e00de..., expected 3f2f4ec8...

Swapping one module at a time for its Yosys-read version located it in
``zsr_stream_save``: the combinational pop decode wrote ``word_pop`` with a
part-select at ``2*head_lane``, which Yosys writes back as a select at a
negative offset, and that simulates as zero, so no save word was ever popped.
The decode now uses a constant select per lane (commit ``6da15be``). With it
the Yosys-read top passes all nine runs, and a side-by-side run of the
Yosys-read and the RTL top compared every valid output every cycle with no
difference on all nine runs.

A synthesized gate netlist was not simulated here, so whether the flow's own
synthesis was affected by either construct is not known.
