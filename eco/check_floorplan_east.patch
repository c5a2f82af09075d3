East revision's floorplan check
The symbol stream's pins are checked on the east edge at the height of the
south row, and the Metal5 bands over u_decision2 and u_decision3, which
carry the stream, are checked open; every other check is the base's.

--- a/flow/check_floorplan.tcl
+++ b/flow/check_floorplan.tcl
@@ -89,6 +89,9 @@
     [format "at %.3f %.3f %s, figures %.3f %.3f %s" [microns $block [$box xMin]] [microns $block [$box yMin]] \
       [$inst getOrient] $x $y $orientation]
 }
+# The east revision moves the symbol stream to the east edge, at the height
+# of the south row (u_decision3 from y 11.34 to 75.70 um).
+dict set outline::pins symbol {right 11.34 75.70 {sym_valid sym_iq[*] sym_side[*] sym_ready}}
 foreach {name span} $outline::pins {
   lassign $span edge from to patterns
   lassign [to_dbu $block [list $from $to]] low high
@@ -230,6 +233,7 @@
       south { set ok [expr {$y_min == [$die yMin] && $x_min >= $low && $x_max <= $high}] }
       north { set ok [expr {$y_max == [$die yMax] && $x_min >= $low && $x_max <= $high}] }
       west { set ok [expr {$x_min == [$die xMin] && $y_min >= $low && $y_max <= $high}] }
+      east { set ok [expr {$x_max == [$die xMax] && $y_min >= $low && $y_max <= $high}] }
     }
     if {!$ok} {
       lappend wrong $name
@@ -239,9 +243,9 @@
     [format "%d pins on the %s edge from %.1f to %.1f um; outside: %s" [llength $names] $edge \
       [microns $block $low] [microns $block $high] [expr {[llength $wrong] ? [lrange $wrong 0 4] : "none"}]]
 }
-set third [expr {[$die xMin] + [$die dx] / 3}]
-check_pins symbol {sym_*} south [[$memory(u_softbuf1) getBBox] xMax] \
-  [expr {min([[$memory(u_decision2) getBBox] xMin], $third)}]
+# The east revision moves the symbol stream to the east edge, at the height
+# of the south row.
+check_pins symbol {sym_*} east [[$memory(u_decision3) getBBox] yMin] [[$memory(u_decision3) getBBox] yMax]
 check_pins result {res_*} north [[$memory(u_decision4) getBBox] xMax] [$die xMax]
 check_pins ring_and_test {ring_* rst_ring_n scan_* test_mode} west \
   [[$memory(u_softbuf1) getBBox] yMax] [[$memory(u_softbuf0) getBBox] yMin]
@@ -361,7 +365,13 @@
       set covered 1
     }
   }
-  check band_blocked_$unit $covered "Metal5 routing blockage over the band"
+  # The east revision routes the symbol stream in the bands over u_decision2
+  # and u_decision3, so only the band over u_softbuf1 stays blocked.
+  if {$unit eq "u_softbuf1"} {
+    check band_blocked_$unit $covered "Metal5 routing blockage over the band"
+  } else {
+    check band_open_$unit [expr {!$covered}] "no Metal5 routing blockage over the band, which carries the symbol stream"
+  }
 }
 
 # Scan chains
