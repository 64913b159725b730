# Wire estimates from the extraction rules, where the layout tool can take them

# With the platform's layer values alone, the global route foretold 0.9 ns
# more setup slack than extraction found on the long reset and mover nets.
# The command that reads the rules for estimates is the tool's own, so
# tools/layout.mk names it. An empty name keeps the layer values.
if {![info exists ::env(ESTIMATE_RULES_COMMAND)]} {
  error "estimates: ESTIMATE_RULES_COMMAND is not set"
}
if {$::env(ESTIMATE_RULES_COMMAND) ne ""} {
  $::env(ESTIMATE_RULES_COMMAND) $platform/rcx_patterns.rules
}
