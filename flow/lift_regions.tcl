# Regions after global placement
# The regions hold each unit's cells in place through global placement, and are then lifted: the fences would keep
# repair buffers out, and buffers of the reset, scan enable and BIST nets then snake round them. Buffers from the
# timing-driven passes go with them, and repair builds the trees again beside their loads. Detailed placement
# moves cells only a little, so the units stay where the regions put them.
set block [ord::get_db_block]
set lifted 0
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
    incr lifted
}
remove_buffers
buffer_ports
utl::info FLW 906 "Lifted $lifted regions after global placement."
