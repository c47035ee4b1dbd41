# Detailed route of the nets that the ECO changed
source flow/setup.tcl
load_stage $build_dir/5_eco_repair.odb
set_routing_layers -signal $min_route_layer-$max_route_layer -clock M4-$max_route_layer
set block [ord::get_db_block]

# A fresh router session can find no access point on a pin of a net that the
# repair left alone (DRT-1231, on a scan flop's SE in the third routed pass).
# flow/eco_route.sh lists each such pin, and its net is routed again from its guides.
set access_file $build_dir/5_eco_access.txt
if {[file exists $access_file]} {
    set channel [open $access_file]
    foreach pin [split [string trim [read $channel]] "\n"] {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
            error "no pin $pin in the repaired database"
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "pin $pin has no net"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "ECO: wires of [$net getName] taken off, for pin $pin without access"
    }
    close $channel
}

# Route on 8 threads, as the route stage does
set_thread_count 8
detailed_route -output_drc $build_dir/reports/5_eco_drc.rpt -verbose 1
global_connect
save_stage 5_eco
