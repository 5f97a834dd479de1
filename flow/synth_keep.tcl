# Synthesis hook (SYNTH_CANONICALIZE_TCL), run on the RTL as read, before synthesis.
#
# The registers that the RTL marks keep are the two reset trees (pin, trunk, branch, region and
# leaf registers of the core reset; pin, leaf and synchronizer of the register reset). Their
# replicas hold equal values by design, one for each region of the die. Yosys keeps a marked wire
# but merges the equal flip-flops behind it: wreduce joins equal bits of one register and
# opt_merge joins equal registers. Mapped here to single-bit flip-flops with keep set, each
# replica survives synthesis as its own flip-flop under its own name, so that the netlist has a
# partner for every register of the RTL.
set kept {}
foreach path [split [string trim [tee -q -s result.string select -list {a:keep}]] "\n"] {
  set slash [string first / $path]
  set module [string range $path 0 [expr {$slash - 1}]]
  set wire [string range $path [expr {$slash + 1}] end]
  set driver [string trim [tee -q -s result.string select -list "$module/c:\$driver\$$wire"]]
  if {$driver ne ""} {
    lappend kept "$module/c:\$driver\$$wire"
  }
}
puts "synth_keep: [llength $kept] registers marked keep"
if {[llength $kept] == 0} {
  error "synth_keep: no register marked keep was found"
}
simplemap {*}$kept
setattr -set keep 1 {t:$_DFF_*}
