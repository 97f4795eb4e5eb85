# SLVT EVERYWHERE
# Every RVT cell is swapped for its SLVT twin, which takes the share well over the limit.
set database [odb::dbDatabase_create]
odb::read_db $database $::env(PLACED_DB)
set block [[$database getChip] getBlock]
set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin]} continue
    set master [$database findMaster $twin]
    if {$master eq "NULL"} continue
    if {[$inst swapMaster $master]} { incr swapped }
}
if {$swapped == 0} { error "no RVT cell could be swapped" }
odb::write_db $database $::env(BAD_DIR)/slvt_everywhere.odb
puts "swapped $swapped RVT cells to SLVT"
