// =============================================================================
// power.vlt      Tracing limited to the netlists' own nets
// =============================================================================

`verilator_config

// Power needs the activity of the netlists' nets alone. Tracing the kit's
// cell models as well multiplies the build time many times over.
tracing_off -file "*/asap7sc7p5t_*"

// The twelve tiles share one copy of the tile's code instead of twelve
no_inline -module "attn_tile"
