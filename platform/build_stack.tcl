#!/usr/bin/env tclsh
# Seven-layer ASAP7 platform

if {[llength $argv] != 2} {
    puts stderr "usage: build_stack.tcl KIT_PLATFORM_DIR OUTPUT_DIR"
    exit 2
}
lassign $argv kit output

# Layers that the cost-reduced stack drops
set removed {M8 V8 M9 V9}

proc is_removed {name} {
    expr {$name in $::removed}
}

proc read_lines {path} {
    set channel [open $path r]
    fconfigure $channel -translation binary
    set text [read $channel]
    close $channel
    return [split $text "\n"]
}

proc write_lines {path lines} {
    set channel [open $path w]
    fconfigure $channel -translation binary
    puts -nonewline $channel [join $lines "\n"]
    close $channel
}

# Drop LAYER, VIA and VIARULE blocks that name a removed layer
proc strip_lef {lines} {
    set kept {}
    set block {}
    set block_name ""
    set drop 0
    foreach line $lines {
        if {$block_name eq ""} {
            if {[regexp {^(LAYER|VIA|VIARULE)\s+(\S+)} $line -> kind name]} {
                set block_name $name
                set block [list $line]
                set drop [expr {$kind eq "LAYER" && [is_removed $name]}]
                continue
            }
            lappend kept $line
            continue
        }
        lappend block $line
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && [is_removed $layer]} {
            set drop 1
        }
        if {[regexp "^END\\s+[string map {. \\.} $block_name]\\s*$" $line]} {
            if {!$drop} {
                lappend kept {*}$block
            }
            set block_name ""
            set block {}
        }
    }
    if {$block_name ne ""} {
        error "unterminated block $block_name"
    }
    return $kept
}

# Drop layer-map entries, connections and symbols of removed layers
proc strip_lyt {lines} {
    set kept {}
    foreach line $lines {
        if {[regexp {^(\s*<layer-map>layer_map\()(.*)(\)</layer-map>\s*)$} $line -> head body tail] && $body ne ""} {
            set entries {}
            foreach entry [split $body ";"] {
                regexp {^'([^ .:]+)} $entry -> layer
                if {![is_removed $layer]} {
                    lappend entries $entry
                }
            }
            lappend kept "$head[join $entries {;}]$tail"
            continue
        }
        if {[regexp {<connection>([^<]*)</connection>} $line -> layers]} {
            set hit 0
            foreach layer [split $layers ","] {
                if {[is_removed $layer]} {
                    set hit 1
                }
            }
            if {$hit} {
                continue
            }
        }
        if {[regexp {<symbols>([^=]+)=} $line -> layer] && [is_removed $layer]} {
            continue
        }
        lappend kept $line
    }
    return $kept
}

# Drop layer properties whose name is a removed layer
proc strip_lyp {lines} {
    set kept {}
    set block {}
    set inside 0
    set drop 0
    foreach line $lines {
        if {!$inside && [string trim $line] eq "<properties>"} {
            set inside 1
            set block [list $line]
            set drop 0
            continue
        }
        if {!$inside} {
            lappend kept $line
            continue
        }
        lappend block $line
        if {[regexp {<name>\S+\s+/\s+\S+\s+(\S+)} $line -> layer] && [is_removed $layer]} {
            set drop 1
        }
        if {[string trim $line] eq "</properties>"} {
            if {!$drop} {
                lappend kept {*}$block
            }
            set inside 0
        }
    }
    return $kept
}

# Drop Tcl commands whose layer argument is a removed layer
proc strip_tcl_commands {lines} {
    set kept {}
    foreach line $lines {
        if {[regexp {^\s*set_layer_rc\s+-(?:layer|via)\s+(\S+)} $line -> layer] && [is_removed $layer]} {
            continue
        }
        if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && [is_removed $layer]} {
            continue
        }
        lappend kept $line
    }
    return $kept
}

# Drop entries of quoted layer lists and close each list on its last kept entry
proc strip_tcl_lists {lines} {
    set kept {}
    foreach line $lines {
        if {[regexp {^\s*(\S+)\s+[-0-9.Ee+]+} $line -> layer] && [is_removed $layer]} {
            if {[string index [string trimright $line] end] eq "\""} {
                set last [lindex $kept end]
                regsub {,\\\s*$} $last "\"" last
                lset kept end $last
            }
            continue
        }
        lappend kept $line
    }
    return $kept
}

# Copy the kit, then rewrite every file that lists layers
file delete -force $output
file mkdir [file dirname $output]
file copy $kit $output
puts "build_stack: copied $kit"

set edits {
    lef/asap7_tech_1x_201209.lef strip_lef
    KLayout/asap7.lyt strip_lyt
    KLayout/asap7.lyp strip_lyp
    setRC.tcl strip_tcl_commands
    openRoad/make_tracks.tcl strip_tcl_commands
    openlane/config.tcl strip_tcl_lists
}
foreach {path command} $edits {
    set before [read_lines [file join $kit $path]]
    set after [$command $before]
    write_lines [file join $output $path] $after
    puts "build_stack: $path, [expr {[llength $before] - [llength $after]}] lines removed"
}

puts "build_stack: seven-layer platform in $output"
