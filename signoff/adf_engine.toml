include = ["signoff/adf_engine.limits.toml", "signoff/adf_engine.bumps.toml"]
design = "designs/adf_engine.json"
related_clocks = [["clk", "axi_clk"]]

# Final stage: the ECO pass (-D stage=6_final reads the routed database)
[vars]
stage = "6_eco"

[files]
synth = "build/adf_engine/1_synth.v"
odb = "build/adf_engine/$stage.odb"
gds = "build/adf_engine/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/adf_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/adf_engine_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "adf_shard"
lef = "build/adf_shard/adf_shard.lef"
gds = "build/adf_shard/6_eco.gds"
lib = { slow = "build/adf_shard/adf_shard_SS.lib", typical = "build/adf_shard/adf_shard_TT.lib", fast = "build/adf_shard/adf_shard_FF.lib" }

[[inserted]]
hold = { scan_en = 0, "u_shard_*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis; a shard reads its scan inputs only while scan_en is high"

# Descriptor bits 127:124 carry nothing on input (descriptor format in the
# interface document), and the register block answers only OKAY and SLVERR,
# whose low response bit is 0.
[[allow]]
what = "unread_input"
names = ["desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]"]
reason = "descriptor bits 127:124 are ignored on input"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY or SLVERR only, never EXOKAY or DECERR"
