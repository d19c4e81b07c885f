include = ["signoff/berea_bf.limits.toml", "signoff/berea_bf.common.toml"]

# the kit's extra rules, left out of the whole sign-off run, run on the release layout with
# four times the usual time limits: signoff run signoff/berea_bf_extra_rules.toml --only drc
design = "design.json"
patience = 4

[files]
synth = "build/synth/berea_bf.v"
def = "build/flow/final/berea_bf.def"
gds = "build/flow/final/berea_bf.gds"

[decks]
extra_rules = true
