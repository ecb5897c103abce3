# every cell that has an SLVT twin of the same size swapped to it
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin]} {
        continue
    }
    set master [[ord::get_db] findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
        incr swapped
    }
}
puts "swapped $swapped cells to SLVT"
