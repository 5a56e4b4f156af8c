# every pin where an earlier layout's DEF has it, so that a level built again keeps the abstract
# that the chip holds; the pins of that DEF all lie in orientation N

proc place_pins_as {path} {
    set source [open $path]
    set text [read $source]
    close $source
    if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
        error "pins: no PINS section in $path"
    }
    regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units
    set placed 0
    foreach entry [regexp -all -inline {\n\s*- [^;]*;} $section] {
        regexp -- {- (\S+)} $entry -> name
        if {![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x1 y1 x2 y2]
                || ![regexp {PLACED \( (-?\d+) (-?\d+) \) N} $entry -> x y]} {
            error "pins: $name in $path has no placed shape in orientation N"
        }
        set centre [list [expr {($x + ($x1 + $x2) / 2.0) / $units}] [expr {($y + ($y1 + $y2) / 2.0) / $units}]]
        set size [list [expr {($x2 - $x1) / double($units)}] [expr {($y2 - $y1) / double($units)}]]
        place_pin -pin_name [string map {\\ {}} $name] -layer $layer -location $centre -pin_size $size -placed_status
        incr placed
    }
    puts "pins: $placed pins placed as in $path"
    return $placed
}
