include = ["signoff/berea_bf.limits.toml", "signoff/berea_bf.common.toml"]

# release 1.0, the start of the release 1.1 ECO
design = "design.json"

[files]
synth = "build/synth/berea_bf.v"
def = "build/flow/release_1_0/berea_bf.def"
gds = "build/flow/release_1_0/berea_bf.gds"

# the release setting for IHP blocks of over 10,000 cells, where the kit's extra rules take over an hour on one core
[decks]
extra_rules = false
