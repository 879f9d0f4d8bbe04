# =============================================================================
# synth_flatten.tcl : leaf arithmetic flattened into its parents
# =============================================================================

# The arithmetic is dissolved into the module that instantiates it, so that
# tied operands (an operand_negate held at 0) and constant product bits fold
# away. Kept as modules, their constant ports reached up to 144 gates through
# one tie cell and inverter (run R9), and constant low bits of the gain
# stage still reached 5 gates each of the update stage with the engine's
# stages kept. Every other module keeps its hierarchy, because the bit-slice,
# scan and sign-off scripts find registers by their module paths.
set leaf_modules {
    iqeq_engine_multiplier iqeq_engine_compress iqeq_round iqeq_filter_sum
    iqeq_engine_pi iqeq_engine_gain iqeq_engine_update iqeq_recip
}

set leaf_pattern {}
foreach module $leaf_modules {
    lappend leaf_pattern "$module\$*"
}

setattr -mod -set keep_hierarchy 1 *
setattr -mod -unset keep_hierarchy {*}$leaf_pattern
flatten
setattr -mod -unset keep_hierarchy *

# Fails unless every leaf module is gone
set remaining [split [tee -q -s result.string select -list-mod *] "\n"]
foreach module $leaf_modules {
    if {[lsearch -glob $remaining "$module\$*"] >= 0} {
        error "module $module was not flattened"
    }
}
