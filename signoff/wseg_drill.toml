# Metal-only ECO drill on release 1.2
# A scratch change that is never released: bit 50 of the completion carries
# the last cycle's handshake, from a spare NAND and a spare flip-flop. Only
# the frozen check and its goals are run on it; the drill's equivalence,
# timing and clock figures come from make spare-drill. The locked limits are
# not included, because the drill is no release and its bench would fail on
# the reserved bit by design.
kind = "block"
kit = "asap7"
design = "eco/drill_design.json"

[files]
def = "build/spares/drill/pnr/wseg.final.def"

# Release 1.2's final layout is the start
[frozen]
start = "build/spares/pnr/wseg.final.def"
keep = ["placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
except = ["spare_c76_dff_0"]
reason = "the drill's flip-flop takes its clock from a leaf net of the tree, which adds it as a sink; make spare-drill measures that leaf's skew and slew"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]
