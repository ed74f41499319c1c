r01: clock gate in RVT
======================

The first synthesis of the full RTL stopped at elaboration, because no library
that it read held ``ICGx1_ASAP7_75t_R`` (the synthesis log's lines stand with
the tools). The clock gate wrapper instantiates the RVT integrated clock gate
by name, while synthesis read only the LVT libraries, and the layout only LVT
and SLVT.

Fix
---

The flow now reads the RVT sequential views at both corners (and the RVT cell
LEF), so that the instantiated cell resolves, and bars every RVT cell from
mapping and repair. LVT stays the main flavour and SLVT still comes only from
timing repair. The clock gates (510 in r08) are the only RVT cells of the
placed design.

Open
----

An LVT clock gate would keep the whole design on two flavours and shorten the
gated branches of the tree. That is a change of the wrapper, not of the flow.
