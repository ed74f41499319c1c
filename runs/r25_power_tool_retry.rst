r25: the power check tried again
=================================

The power check refused the locked figure ``macro_mw.fakeram7_64x256 = 0.0``
in r23. r25 ran ``signoff run --only power`` again, with the machine's
sign-off command as it now stands (it reports version 1.6d, as r23's
report did), on r23's layout (the layout of the present design and flow; no
cell has changed since) with the configuration of commit e4d3352::

   OPEN  power        0 of 1 items passed, 1225 s
           error run: power.macro_mw: fakeram7_64x256 must be a macro of the
           layout, with a power above zero [open: tool: ...]

The command still writes its activity and power report and then refuses the
limit, so neither the power figures nor the static drop check are judged.
The ``tool:`` row of ``pilotfish_ldpc:power`` stays in ``signoff/pending``,
and the flow's own analysis (``make ir``) still stands in. The run gives no
verdict of its own (``--only``).
