design = "design_eco.json"

[files]
synth = "build/eco/1_synth.v"
odb = "build/eco/6_final.odb"
gds = "build/eco/6_final.gds"

# The revision is a script on the base revision's final database, which
# keeps its outline, pins, macros, placement and clock tree. New flip-flops
# join existing leaves, so their clock pins are the tree's only new sinks.
[frozen]
start = "build/kpsd/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the 8-connectivity change is made on the routed base database"
