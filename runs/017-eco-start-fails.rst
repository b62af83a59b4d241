Run 017: the ECO configuration on release 1.1's unchanged layout
================================================================

The ECO configuration was first run on the layout that the ECO starts from,
release 1.1's final database, with ``-D layout=eco``. It ran on the working
tree just before commit adc1518, whose design file, synthesis and layouts it
used unchanged. The patched RTL had been synthesized again
(``make eco-synth``), and only the equivalence check ran::

    signoff run signoff/kersantite_hme_eco.toml -D layout=eco --only equiv

It failed, as it must, since that layout has no CTRL bit 2::

    FAIL  equiv        5 of 6 items passed, 147 s
            fail registers: 2 of 17768 registers' next states differ from the synthesised netlist: u_move.u_commit.retry_valid_q, u_registers.local_rd_q[2]
            note: 1 registers of the synthesised netlist have no partner: u_registers.ctrl_q[2]
    SIGNOFF FAIL kersantite_hme_eco (not signed off): 0 passed; failed: equiv

The two registers that differ are the ones that the ECO rewires (the retry
gate and the read-back of the bit), and the register without a partner is the
new bit. Its ``points.txt`` lists one more point, undecided rather than
different::

    undecided registers u_move.offer_open_q

That register is not touched by the ECO. The new synthesis of the patched RTL
builds the entry-count adders of the offer enable in another form than
release 1.1's netlist (482 cells in its fan-in against 474, with other adder
cells), and the check stops at its limit of 50,000 conflicts. Run 018 meets
the same point on the ECO layout.

The project's own equivalence run (``make equiv-eco`` with release 1.1's
database) also failed on this layout: the checker gave no answer within its
600 s budget (exit 2), which the target counts as a failure.
