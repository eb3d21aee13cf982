# =============================================================================
# sram_clock_pre.tcl : SRAM clock pins off the register tree
# =============================================================================

# The tree builder would balance the SRAM clock pins with the registers. They
# are taken off the clock net here and get their own early branch after the
# register tree is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
set ::sram_clock_net  ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || ![string match fake* [$master getName]] } { continue }
  foreach iterm [$inst getITerms] {
    if { ![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } { continue }
    set ::sram_clock_net [[$iterm getNet] getName]
    lappend ::sram_clock_pins [$inst getName]/[[$iterm getMTerm] getName]
    $iterm disconnect
  }
}
puts "SRAM clock pins taken off $::sram_clock_net: [llength $::sram_clock_pins]"
