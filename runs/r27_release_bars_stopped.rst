r27: the release bars, stopped before their verdict
===================================================

r27 ran ``signoff run signoff/pilotfish_ldpc.toml --release -j 6`` on
release 1.0 (a clean checkout of commit e4d3352, under ``env -i`` with an
empty ``HOME``), beside r26, on a copy of r23's build, whose ``final.def``,
``final.odb`` and ``synth.v`` have the same SHA-256 as r26's. A guard
stopped it after 98 minutes, when the two runs together used 43.4 GB of the
machine's 48 GB, so that r26 could end; it gave no verdict.

Lines it printed before it was stopped::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 131 s
   PASS  size         2 of 2 items passed, 150 s
   PASS  structure    7 of 7 items passed, 193 s
   PASS  bench        16 of 16 items passed, 214 s
   PASS  coverage     7 of 7 items passed, 283 s
   PASS  equiv        6 of 6 items passed, 1110 s
   PASS  gatesim      24 of 24 items passed, 1528 s
   PASS  placement    4 of 4 items passed, 1930 s
   PASS  lvs          7 of 7 items passed, 2141 s
   PASS  rtl          7 of 7 items passed, 2267 s
   PASS  mutants      2 of 2 items passed, 2622 s
   PASS  grid         7 of 7 items passed, 3081 s
   ERROR power        0 of 1 items passed, 4054 s
           error run: power.macro_mw: fakeram7_64x256 must be a macro of the layout, with a power above zero [open: tool: ...]
   ERROR ir           0 of 1 items passed, 4054 s
   PASS  drc          3 of 3 items passed, 4917 s

Under the release bars the two rows of ``signoff/pending`` no longer make
their checks open: power and ir end as errors, so the release run cannot
end better than SIGNOFF FAIL while those rows stand. The base_matrix row is
the project's own (no check carries its key), so the command does not name
it; it stays open in the README. The checks not yet ended (crossings,
timing, clocks, macros, routing and the rest) passed in r26 on the same
layout under the ordinary bars.

What stays to do: one whole ``--release`` run alone on the machine (about
three hours), with its verdict recorded here. It was not run again in the
time left.
