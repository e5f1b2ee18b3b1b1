include = ["signoff/avm_bank.limits.toml", "signoff/avm_bank.power.toml", "signoff/avm_bank.common.toml"]
name = "avm_bank_eco"
design = "design.json"
patience = 4

[files]
synth = "build/avm_bank/1_synth.v"
odb = "build/avm_bank_eco/6_final.odb"
gds = "build/avm_bank_eco/6_final.gds"

# 125 MHZ REVISION
[[mode]]
name = "func"
sdc = ["constraints/avm_bank.func.sdc"]
vars = { clk_period = "8.0" }

[[mode]]
name = "shift"
sdc = ["constraints/avm_bank.shift.sdc"]

[frozen]
start = "build/avm_bank/6_final.odb"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "the revision only resizes cells and adds, moves or takes out data-path buffers on the base's routed database; RTL, pins, macros and the clock tree's structure stay as they are. The clock buffers below are only resized, for useful skew in the third revision round, which the specification allows (ECO: clock buffers may be resized, but none added or removed); make check-frozen-tree shows that every clock net keeps its driver and sinks and that no clock cell is added, removed or moved"
except = [
    "clkbuf_leaf_24_clk_regs_root_net",
    "clkbuf_leaf_25_clk_regs_root_net",
    "clkbuf_leaf_34_clk_regs_root_net",
    "clkbuf_leaf_42_clk_regs_root_net",
    "clkbuf_leaf_46_clk_regs_root_net",
    "clkbuf_leaf_360_gclk",
    "clkbuf_leaf_363_gclk",
    "clkbuf_leaf_389_gclk",
    "clkbuf_leaf_400_gclk",
]

[[goal]]
figure = "period_ns"
max = 8.0

[[goal]]
figure = "bench_step96_channels"
min = 96

[[goal]]
figure = "bench_step96_cycles"
max = 625

[[goal]]
figure = "eco_changed_pct"
value = "(cells_added + cells_moved) * 100 / placed_cells"
max = 4.0

# The revision's power is taken on the 96-channel workload at its own period: the bench takes
# the period from +period_ns, whose first value counts.
[power]
workload = "test=workload96 +period_ns=8.0"
