# Runs before the tree: each script named in CW_PRE_CTS_SCRIPTS, in order.
foreach script $::env(CW_PRE_CTS_SCRIPTS) {
  source [file join [file dirname [file normalize [info script]]] $script]
}
