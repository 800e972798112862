# Every supply pin on its net, and each net one connected grid from its block pins
set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            puts "pdn_check: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            incr loose
        }
    }
}
if {$loose} { error "pdn_check: $loose supply pins unconnected" }

foreach net {VDD VSS} {
    check_power_grid -net $net
}
