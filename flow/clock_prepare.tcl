# Clock tree preparation

# Take the SRAM clock pins and the out_clk pad off the core clock before the
# tree is built. The tree builder would balance the macros with the
# registers, and they need a branch of their own that runs well ahead.
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {A_CLK A_BIST_CLK} {
        set term [$inst findITerm $pin]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} {
            $term disconnect
            incr detached
        }
    }
}
[[$block findInst pad_out_clk] findITerm c2p] disconnect
puts "Clock preparation: $detached SRAM clock pins and the out_clk pad taken off the core clock"
