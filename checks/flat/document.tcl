lassign $argv out
set result_files [lrange $argv 1 end]
set signoff $::env(CLOCK_SIGNOFF)
set gap_limit [expr {double($::env(CLOCK_GAP_EXPLAINED))}]

proc fail {text} {
  puts stderr "clock document: $text"
  exit 1
}

proc slurp {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc ps {value} {
  format %.1f $value
}

proc slack {value} {
  format %+.1f $value
}

# simple reStructuredText table
proc table {header rows} {
  set widths [lmap cell $header { string length $cell }]
  foreach row $rows {
    if {[llength $row] != [llength $header]} {
      fail "table row of [llength $row] cells under [llength $header] headings: $row"
    }
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set format [join [lmap width $widths { string cat %-$width s }] "  "]
  set lines [list $rule [string trimright [format $format {*}$header]] $rule]
  foreach row $rows {
    lappend lines [string trimright [format $format {*}$row]]
  }
  lappend lines $rule
  return [join $lines \n]
}

set document {}
proc put {args} {
  lappend ::document [join $args]
}

proc heading {text {mark -}} {
  put $text
  put [string repeat $mark [string length $text]]
  put ""
}

proc paragraph {text {first ""} {indent ""}} {
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line eq ""} {
      set line $first$word
    } elseif {[string length "$line $word"] > 110} {
      put $line
      set line $indent$word
    } else {
      set line "$line $word"
    }
  }
  put $line
  put ""
}

# flat sessions
set corner_name {slow SS fast FF}
set sessions {}
foreach path $result_files {
  set result [slurp $path]
  if {[catch {dict get $result mode} mode] || [catch {dict get $result corner} corner] \
      || [catch {dict get $result boundary}] || [catch {dict get $result clock}]} {
    fail "$path is not a flat timing result"
  }
  dict set sessions "$mode $corner" $result
}
foreach key {{func slow} {func fast} {shift slow} {shift fast}} {
  if {![dict exists $sessions $key]} {
    fail "no flat timing result of [join $key { mode, }] corner"
  }
}
set first [dict get $sessions {func slow}]
set instances [dict get $first instances]
set inputs [concat [dict get $first netlists] [dict get $first spef]]
dict for {key result} $sessions {
  foreach field {instances netlists spef top} {
    if {[dict get $result $field] ne [dict get $first $field]} {
      fail "the $key session read other $field than the func slow one"
    }
  }
  if {[dict get $result parasitics] ne "spef"} {
    fail "the $key session was timed with [dict get $result parasitics] parasitics, not extracted ones"
  }
  set failed [dict get $result unannotated]
  if {[llength $failed] || [dict get $result partially_unannotated]} {
    fail "the $key session has loaded drivers without parasitics"
  }
}
foreach corner {slow fast} {
  if {![dict size [dict get $sessions "func $corner" clock]]} {
    fail "the func $corner session has no clock figures"
  }
}

# run
set digests {}
foreach path [lsort -unique $inputs] {
  if {![file readable $path]} {
    fail "cannot read $path, which the sessions timed"
  }
  lappend digests [file join {*}[lrange [file split $path] end-1 end]] [lindex [exec md5sum $path] 0]
}
if {[catch {exec git rev-parse --short=12 HEAD} commit]} {
  fail "no commit: $commit"
}
set changed [expr {[string trim [exec git status --porcelain --untracked-files=no]] ne ""}]

# boundary classes, and the flat figures of each
set classes [dict keys [dict get $first boundary]]
set class_mode {}
set class_pins {}
foreach class $classes {
  foreach mode {func shift} {
    set data [dict get $sessions "$mode slow" boundary $class]
    if {![dict exists $data pins]} {
      fail "the $mode result names no pins for $class; time it again"
    }
    if {[dict get $data required]} {
      dict set class_mode $class $mode
      dict set class_pins $class [dict get $data pins]
    }
  }
  if {![dict exists $class_mode $class]} {
    fail "class $class is required in no mode"
  }
}

proc flat_slack {class instance check corner} {
  set mode [dict get $::class_mode $class]
  set worst [dict get $::sessions "$mode $corner" boundary $class instances $instance $check]
  if {![llength $worst]} {
    fail "no flat $check path through the $class pins of $instance at $mode $corner"
  }
  return $worst
}

# a path that starts or ends at a macro rests on its typical view
set macro_names {}
foreach corner {slow fast} {
  dict for {level data} [dict remove [dict get $sessions "func $corner" clock] port_reference] {
    foreach macro [dict get $data macros] {
      dict set macro_names [lindex $macro 1] 1
    }
  }
}
proc on_macro {worst} {
  foreach point [lrange $worst 1 2] {
    if {[dict exists $::macro_names [file dirname $point]]} {
      return 1
    }
  }
  return 0
}

# sign-off figures, one path for each endpoint
# every line is read, so that a file in another format or cut short stops the document
set known_records {call cell cell_arc clock end loaded macro_pin nearest port reference register sdc sink slack width worst}
set slack_checks {setup setup {output setup} setup hold hold {output hold} hold recovery {} removal {}}

proc read_signoff {mode corner} {
  set path [file join $::signoff $mode $corner sta.tsv]
  set lines [split [string trimright [slurp $path] \n] \n]
  if {[lindex $lines end] ne "end"} {
    fail "$path does not end in its end line, so the run was cut short"
  }
  set found {}
  set worst {}
  set stated {}
  set reference {}
  set period {}
  set number 0
  foreach line $lines {
    incr number
    set fields [split $line \t]
    set kind [lindex $fields 0]
    if {$kind ni $::known_records} {
      fail "$path:$number: unknown line: $line"
    }
    switch -- $kind {
      slack {
        if {[llength $fields] != 7} {
          fail "$path:$number: a slack line has 7 fields: $line"
        }
        lassign $fields - side check flag value endpoint startpoint
        if {$side ni {max min} || ![dict exists $::slack_checks $check] || $flag ni {0 1} \
            || ![string is double -strict $value] || $endpoint eq "" || $startpoint eq ""} {
          fail "$path:$number: unparsed slack line: $line"
        }
        set value [expr {$value * 1000.0}]
        if {![dict exists $worst $side] || $value < [dict get $worst $side]} {
          dict set worst $side $value
        }
        set check [dict get $::slack_checks $check]
        if {$check eq ""} {
          continue
        }
        foreach pin [list $endpoint $startpoint] {
          if {![regexp {^([^/]+)/([^/\[]+)(\[\d+\])?$} $pin -> instance port]} {
            continue
          }
          if {$instance ni $::instances} {
            continue
          }
          dict for {class ports} $::class_pins {
            if {[dict get $::class_mode $class] ne $mode} {
              continue
            }
            foreach pattern $ports {
              if {[regsub {\[\*\]$} $pattern {}] eq $port} {
                dict lappend found "$class $check" [list $value $instance $pin]
              }
            }
          }
        }
      }
      worst {
        if {[llength $fields] != 3 || [lindex $fields 1] ni {max min} || ![string is double -strict [lindex $fields 2]]} {
          fail "$path:$number: unparsed worst line: $line"
        }
        dict set stated [lindex $fields 1] [expr {[lindex $fields 2] * 1000.0}]
      }
      reference {
        if {[llength $fields] != 4 || ![string is double -strict [lindex $fields 3]]} {
          fail "$path:$number: unparsed reference line: $line"
        }
        set reference [list [expr {[lindex $fields 3] * 1000.0}] [lindex $fields 2]]
      }
      clock {
        if {[lindex $fields 1] eq "clk"} {
          if {![string is double -strict [lindex $fields 2]]} {
            fail "$path:$number: unparsed clock line: $line"
          }
          set period [expr {[lindex $fields 2] * 1000.0}]
        }
      }
    }
  }

  # the worst lines must agree with the slack lines read
  foreach side {max min} {
    if {![dict exists $stated $side] || ![dict exists $worst $side]
        || abs([dict get $stated $side] - [dict get $worst $side]) > 0.001} {
      fail "$path: the $side slack lines do not agree with its worst line"
    }
  }
  if {![llength $reference]} {
    fail "$path has no reference line"
  }
  set expected [expr {$mode eq "func" ? 952.0 : 10000.0}]
  if {$period eq "" || abs($period - $expected) > 0.01} {
    fail "$path: clk period $period ps, not the $mode mode's $expected ps"
  }
  return [dict create classes $found reference $reference]
}

set signoff_runs {}
foreach mode {func shift} {
  foreach corner {SS FF} {
    dict set signoff_runs "$mode $corner" [read_signoff $mode $corner]
  }
}

# correlation
set correlation {}
foreach class $classes {
  set mode [dict get $class_mode $class]
  foreach {check corner} {setup slow hold fast} {
    set run [dict get $signoff_runs "$mode [dict get $corner_name $corner]"]
    if {![dict exists $run classes "$class $check"]} {
      fail "sign-off's $mode [dict get $corner_name $corner] run has no $check path through the $class pins"
    }
    set paths [lsort -real -index 0 [dict get $run classes "$class $check"]]
    lassign [lindex $paths 0] signoff_value signoff_instance signoff_pin
    set listed [llength [lsort -unique [lmap path $paths { lindex $path 1 }]]]
    set flat {}
    foreach instance $instances {
      lappend flat [list [lindex [flat_slack $class $instance $check $corner] 0] $instance]
    }
    set flat [lsort -real -index 0 $flat]
    lassign [lindex $flat 0] flat_value flat_instance
    set same [lindex [flat_slack $class $signoff_instance $check $corner] 0]
    dict set correlation "$class $check" [dict create corner $corner signoff $signoff_value \
      signoff_instance $signoff_instance signoff_pin $signoff_pin listed $listed flat $flat_value \
      flat_instance $flat_instance same $same gap [expr {$flat_value - $signoff_value}]]
  }
}

# explanations
# an entry is class, check and text, and an indented line continues it
set explanations {}
set last ""
set number 0
foreach line [split [slurp $::env(CLOCK_CORRELATION)] \n] {
  incr number
  if {[string trim $line] eq ""} {
    set last ""
    continue
  }
  if {[string is space [string index $line 0]]} {
    if {$last eq ""} {
      fail "$::env(CLOCK_CORRELATION):$number: a continued line without an entry above"
    }
    dict append explanations $last " [string trim $line]"
    continue
  }
  if {![regexp {^(\S+)\s+(setup|hold)\s+(\S.*)$} $line -> class check text]} {
    fail "$::env(CLOCK_CORRELATION):$number: not class, check and text: $line"
  }
  if {$class ni $classes} {
    fail "$::env(CLOCK_CORRELATION):$number: no class $class"
  }
  set last "$class $check"
  if {[dict exists $explanations $last]} {
    fail "$::env(CLOCK_CORRELATION):$number: a second entry for $last"
  }
  dict set explanations $last [string trim $text]
}
dict for {key data} $correlation {
  set over [expr {abs([dict get $data gap]) > $gap_limit}]
  if {$over && ![dict exists $explanations $key]} {
    fail "[join $key { }] gap [slack [dict get $data gap]] ps is over $gap_limit ps and has no explanation in $::env(CLOCK_CORRELATION)"
  }
  if {!$over && [dict exists $explanations $key]} {
    fail "[join $key { }] gap [slack [dict get $data gap]] ps is within $gap_limit ps; remove its entry from $::env(CLOCK_CORRELATION)"
  }
}

# partition budgets
# each port delay of the partition's SDC is read as a mode-dependent or a fixed value
set sdc_path $::env(CLOCK_PARTITION_SDC)
set budgets {}
set commands [split [string map [list "\\\n" " "] [slurp $sdc_path]] \n]
foreach command $commands {
  if {![regexp {^\s*(set_input_delay|set_output_delay)\s} $command -> kind]} {
    continue
  }
  set direction [dict get {set_input_delay input set_output_delay output} $kind]
  if {[regexp {\{\*\}\$outside\s+-(max|min)\s+\[expr \{\$func \? (\d+) : (\d+)\}\]\s+\[get_ports \{([^\}]*)\}\]} \
      $command -> side func shift ports]} {
  } elseif {[regexp {\{\*\}\$outside\s+-(max|min)\s+\[expr \{\$func \? (\d+) : (\d+)\}\]\s+\[get_ports (\S+)\]} \
      $command -> side func shift ports]} {
  } elseif {[regexp {\{\*\}\$outside\s+-(max|min)\s+(\d+)\s+\[(all_inputs -no_clocks|all_outputs)\]} \
      $command -> side func selection]} {
    set shift $func
    set ports [list [dict get {{all_inputs -no_clocks} {every input} all_outputs {every output}} $selection]]
  } else {
    fail "$sdc_path: unparsed port delay: [string trim $command]"
  }
  lappend budgets [list $direction $side $func $shift $ports]
}
if {![llength $budgets]} {
  fail "$sdc_path has no port delays"
}

# flip-flops and macros of each level
proc level_figures {corner} {
  set clock [dict get $::sessions "func $corner" clock]
  set figures {}
  foreach level [concat top $::instances] {
    if {![dict exists $clock $level]} {
      fail "no clock figures for $level at $corner"
    }
    set flops [dict get $clock $level flops]
    if {![dict get $flops count]} {
      fail "$level has no flip-flop on the clock at $corner"
    }
    set macros [lmap macro [dict get $clock $level macros] { lindex $macro 0 }]
    if {$level ne "top" && ![llength $macros]} {
      fail "$level has no macro on the clock at $corner"
    }
    set low [lindex [dict get $flops min] 0]
    set high [lindex [dict get $flops max] 0]
    set all [concat $low $high $macros]
    dict set figures $level [dict create count [dict get $flops count] min $low max $high \
      mean [dict get $flops mean] macros [llength $macros] \
      all_min [tcl::mathfunc::min {*}$all] all_max [tcl::mathfunc::max {*}$all] \
      macro_min [expr {[llength $macros] ? [tcl::mathfunc::min {*}$macros] : ""}]]
  }
  return $figures
}
set levels [dict create slow [level_figures slow] fast [level_figures fast]]

proc across {corner key_low key_high} {
  set figures [dict get $::levels $corner]
  set low [tcl::mathfunc::min {*}[lmap level [dict keys $figures] { dict get $figures $level $key_low }]]
  set high [tcl::mathfunc::max {*}[lmap level [dict keys $figures] { dict get $figures $level $key_high }]]
  expr {$high - $low}
}

# document
set timer $::env(CLOCK_TIMER)
set flat_folder [file dirname [lindex $result_files 0]]
set commit_text [expr {$changed ? "$commit with uncommitted changes" : $commit}]
put ".. Generated by make clock-report (checks/flat/document.tcl) from commit $commit_text;\
  md5 [join [lmap {name digest} $digests { string cat "$name $digest" }] {, }]"
put ""
put "============"
put "Clock report"
put "============"
put ""
paragraph "``rsq_top`` has one clock, ``clk``, which reaches the top's own registers and the eight ``rsq_egress``\
  partitions (``u_egress_0`` to ``u_egress_7``), each with 8 SRAM macros. This report gives the clock tree\
  and the partition boundary of the routed block as timed flat: the top's netlist linked with the partition's\
  netlist under every instance, each level's extracted SPEF, and the top's SDC with propagated clocks, at SS\
  with max RC and at FF with min RC. The figures compare against the sign-off run of the top, which times each\
  partition by its Liberty view."
paragraph "Latency is the clock arrival midway between its early and late value, from the ``clk`` port with its\
  driving cell and the SDC's derates. Times are in ps. Slack is signed, and the gap is flat timing's slack less\
  sign-off's."

heading "Run"
paragraph "The document was written by ``make clock-report`` from the flat timing sessions in ``$flat_folder``\
  (``func`` and ``shift`` at both corners, timed by $timer) and from the sign-off run's timing folder\
  ``$signoff``, which was read and not run again. The checkout was at commit ``$commit``[expr {$changed ?\
  { with uncommitted changes in the working tree} : {}}]."
set rows {}
foreach {name digest} $digests {
  lappend rows [list ``$name`` $digest]
}
put [table {file md5} $rows]
put ""

paragraph "The SRAM macro has only a typical Liberty view, which is timed at every corner with derates of 10%.\
  Every figure that rests on that view (the macros' clock pins, their lead and the skew with the macros\
  counted) is an estimate and is marked so."

# clock pins
heading "Partition clock pins"
set roots {}
foreach instance $instances {
  foreach corner {slow fast} {
    set pins [dict get $sessions "func $corner" clock $instance pin]
    set names [lsort [lmap root $pins { string range [lindex $root 1] [string length $instance/] end }]]
    if {![llength $roots]} {
      set roots $names
    } elseif {$names ne $roots} {
      fail "the clock net of $instance reaches $names, not $roots as the other instances"
    }
  }
}
paragraph "The clock net at each partition's ``clk`` pin reaches [llength $roots] cells first, and the pin is\
  timed at their inputs ([join [lmap root $roots { string cat ``$root`` }] { and }]), whose cells head the\
  columns below."
set header {instance}
foreach corner {slow fast} {
  foreach root $roots {
    lappend header "[dict get $corner_name $corner] [lindex [split $root /] 0]"
  }
}
set rows {}
foreach instance $instances {
  set row [list ``$instance``]
  foreach corner {slow fast} {
    set pins [dict get $sessions "func $corner" clock $instance pin]
    foreach root $roots {
      foreach pin $pins {
        if {[lindex $pin 1] eq "$instance/$root"} {
          lappend row [ps [lindex $pin 0]]
        }
      }
    }
  }
  lappend rows $row
}
put [table $header $rows]
put ""

# flip-flop latency
heading "Flip-flop latency by level"
paragraph "Each level's flip-flops are those of the top outside the partitions, or of one partition instance."
set rows {}
foreach level [concat top $instances] {
  set row [list ``$level`` [dict get $levels slow $level count]]
  foreach corner {slow fast} {
    foreach key {min mean max} {
      lappend row [ps [dict get $levels $corner $level $key]]
    }
  }
  lappend rows $row
}
put [table {level flip-flops "SS least" "SS mean" "SS greatest" "FF least" "FF mean" "FF greatest"} $rows]
put ""

# macros
heading "SRAM clock pins (estimates)"
paragraph "Insertion is the latency at each macro's clock pin, and lead is its partition's mean flip-flop\
  latency less that insertion, so a positive lead means the macro is clocked early."
set macro_rows {}
set leads {slow {} fast {}}
foreach instance $instances {
  set names [lsort -dictionary [lmap macro [dict get $sessions {func slow} clock $instance macros] { lindex $macro 1 }]]
  foreach name $names {
    set row [list ``$name``]
    foreach corner {slow fast} {
      set time ""
      foreach macro [dict get $sessions "func $corner" clock $instance macros] {
        if {[lindex $macro 1] eq $name} {
          set time [lindex $macro 0]
        }
      }
      if {$time eq ""} {
        fail "macro $name has no clock arrival at $corner"
      }
      set lead [expr {[dict get $levels $corner $instance mean] - $time}]
      dict lappend leads $corner $lead
      lappend row [ps $time] [ps $lead]
    }
    lappend macro_rows $row
  }
}
if {[llength $macro_rows] != 8 * [llength $instances]} {
  fail "[llength $macro_rows] macros on the clock, not 8 in each of [llength $instances] instances"
}
put [table {macro "SS insertion" "SS lead" "FF insertion" "FF lead"} $macro_rows]
put ""
paragraph "The lead lies between [ps [tcl::mathfunc::min {*}[dict get $leads slow]]] and\
  [ps [tcl::mathfunc::max {*}[dict get $leads slow]]] ps at SS and between\
  [ps [tcl::mathfunc::min {*}[dict get $leads fast]]] and [ps [tcl::mathfunc::max {*}[dict get $leads fast]]]\
  ps at FF, against a budget of $::env(CLOCK_PLAN_LEAD) ps."

# skew
heading "Skew"
paragraph "Skew within a level is its greatest less its least latency, over the flip-flops alone and with the\
  level's macros counted. Skew across levels is taken over every sink of the block."
set rows {}
foreach level [concat top $instances] {
  set row [list ``$level``]
  foreach corner {slow fast} {
    set data [dict get $levels $corner $level]
    lappend row [ps [expr {[dict get $data max] - [dict get $data min]}]]
    lappend row [expr {[dict get $data macros] ? [ps [expr {[dict get $data all_max] - [dict get $data all_min]}]] : "none"}]
  }
  lappend rows $row
}
set row [list "across levels"]
foreach corner {slow fast} {
  lappend row [ps [across $corner min max]] [ps [across $corner all_min all_max]]
}
lappend rows $row
put [table {level "SS flip-flops" "SS with macros (estimate)" "FF flip-flops" "FF with macros (estimate)"} $rows]
put ""

set rows {}
set missed 0
foreach corner {slow fast} {
  set figures [dict get $levels $corner]
  set insertion [tcl::mathfunc::max {*}[lmap level [dict keys $figures] { dict get $figures $level all_max }]]
  set within [tcl::mathfunc::max {*}[lmap level [dict keys $figures] {
    expr {[dict get $figures $level all_max] - [dict get $figures $level all_min]} }]]
  set within_flops [tcl::mathfunc::max {*}[lmap level [dict keys $figures] {
    expr {[dict get $figures $level max] - [dict get $figures $level min]} }]]
  foreach {text value limit estimate} [list \
      "insertion, any sink" $insertion $::env(CLOCK_MAX_INSERTION) \
        [expr {$insertion > [tcl::mathfunc::max {*}[lmap level [dict keys $figures] { dict get $figures $level max }]]}] \
      "skew within a level" $within $::env(CLOCK_MAX_LEVEL_SKEW) [expr {$within > $within_flops}] \
      "skew across levels" [across $corner all_min all_max] $::env(CLOCK_MAX_SKEW) \
        [expr {[across $corner all_min all_max] > [across $corner min max]}]] {
    set met [expr {$value <= $limit}]
    if {!$met} {
      incr missed
    }
    lappend rows [list $text [dict get $corner_name $corner] [ps $value] "at most $limit" \
      [expr {$met ? "met" : "missed"}] [expr {$estimate ? "estimate" : "flip-flops"}]]
  }
}
put [table {figure corner value limit result "set by"} $rows]
put ""
paragraph "A figure set by a macro's clock pin is an estimate. [expr {$missed ? "$missed of these limits are\
  missed, so the clock report fails." : "Every limit is met."}]"

# boundary
heading "Partition boundary"
paragraph "The partition is laid out once, against the port delays of its own constraints below, and placed eight\
  times. Every delay counts from the partition's register nearest its mean clock arrival (the sign-off\
  command's ``at_mean_arrival``). The flat slack of each class at each instance shows whether this one budget\
  set holds at every placement."
set rows {}
foreach budget $budgets {
  lassign $budget direction side func shift ports
  lappend rows [list $direction $side $func $shift [join [lmap port $ports {
    expr {[string match every* $port] ? $port : "``$port``"} }] " "]]
}
put [table {direction delay "func (ps)" "shift (ps)" ports} $rows]
put ""

set rows {}
foreach class $classes {
  lappend rows [list ``$class`` [dict get $class_mode $class] [join [lmap port [dict get $class_pins $class] { string cat ``$port`` }] " "]]
}
paragraph "The boundary is timed in classes, each named by the partition's pins. Each class is timed in the mode\
  in which it carries paths."
put [table {class mode "partition pins"} $rows]
put ""

set lowest {}
set estimates 0
foreach corner {slow fast} {
  heading "Boundary slack at [dict get $corner_name $corner]" ~
  set rows {}
  foreach class $classes {
    foreach check {setup hold} {
      set row [list ``$class`` $check]
      set values {}
      foreach instance $instances {
        set worst [flat_slack $class $instance $check $corner]
        set value [lindex $worst 0]
        lappend values $value
        if {[on_macro $worst]} {
          lappend row "[slack $value] est"
          incr estimates
        } else {
          lappend row [slack $value]
        }
      }
      set least [tcl::mathfunc::min {*}$values]
      lappend row [slack $least]
      lappend lowest [list $least $class $check $corner]
      lappend rows $row
    }
  }
  put [table [concat class check [lmap instance $instances { string map {u_egress_ ""} $instance }] least] $rows]
  put ""
}
set lowest [lsort -real -index 0 $lowest]
lassign [lindex $lowest 0] least least_class least_check least_corner
paragraph "Columns are the instances ``u_egress_0`` to ``u_egress_7``. [expr {$least >= 0 ?\
  "Every class meets setup and hold at every instance and both corners, so the one budget set is valid in all\
  eight placements. The least slack is [slack $least] ps, $least_check of ``$least_class`` at\
  [dict get $corner_name $least_corner]." :\
  "The budget set does not hold at every placement, since $least_check of ``$least_class`` at\
  [dict get $corner_name $least_corner] has [slack $least] ps."}] [expr {$estimates ? "A slack marked est\
  comes from a path that starts or ends at a macro, and is an estimate." : "No worst path in these tables\
  starts or ends at a macro, so none rests on the SRAM's view."}]"

# correlation
heading "Correlation with sign-off"
set references {}
foreach corner {slow fast} {
  lassign [dict get $signoff_runs "func [dict get $corner_name $corner]" reference] time register
  lappend references [list [dict get $corner_name $corner] [ps [dict get $sessions "func $corner" clock port_reference]] \
    [ps $time] ``$register``]
}
paragraph "Sign-off times the top with each partition as its Liberty view, from its own extraction, while flat\
  timing reads both levels' netlists and the layout's SPEF files. Setup is compared at SS and hold at FF, as\
  the worst slack over the instances of each class. Sign-off lists one path for each endpoint, so a partition\
  output whose endpoint has a worse path from elsewhere is missing from its figures. The column listed counts\
  the instances that it lists."
put [table {class check "sign-off" instance listed flat instance "flat at sign-off's instance" gap} [lmap {key data} $correlation {
  list ``[lindex $key 0]`` "[lindex $key 1], [dict get $corner_name [dict get $data corner]]" \
    [slack [dict get $data signoff]] [dict get $data signoff_instance] [dict get $data listed] \
    [slack [dict get $data flat]] [dict get $data flat_instance] [slack [dict get $data same]] \
    [slack [dict get $data gap]]
}]]
put ""
paragraph "Both timers count the port budgets from a reference register, the one nearest the mean clock arrival of\
  the registers they see. Sign-off sees the top's flip-flops alone and flat timing those of both levels, so the\
  two references differ:"
put [table {corner "flat mean" "sign-off reference" "sign-off register"} $references]
put ""
set explained [dict filter $correlation script {key data} { expr {abs([dict get $data gap]) > $gap_limit} }]
if {[dict size $explained]} {
  paragraph "Each gap over $gap_limit ps has an explanation below, which names the runs whose paths it was\
  taken from. Those paths were read with ``report_checks -through`` the partition pin in a flat session and in\
  a session of the top as sign-off times it (the partition's Liberty view and sign-off's own SPEF), which gave\
  sign-off's slack again within 0.7 ps. An explanation that names earlier runs gives the cause found there,\
  and the paths of this run were not taken apart again."
  dict for {key data} $explained {
    paragraph "``[lindex $key 0]`` [lindex $key 1] at [dict get $corner_name [dict get $data corner]],\
      [slack [dict get $data gap]] ps. [dict get $explanations $key]" "* " "  "
  }
} else {
  paragraph "Every gap is within $gap_limit ps."
}

# coverage
heading "Not covered"
paragraph "The typical corner was not timed flat. Setup at FF and hold at SS are in the boundary tables but\
  were not compared with sign-off. The sign-off figures were read from its run folder, not produced again,\
  and are of the layout that run timed, which this report takes to be the one whose netlists and SPEF files\
  are listed above. The class ``scan`` has no path through ``scan_en``, which is held constant by case\
  analysis in both modes. The SRAM figures rest on a typical view with derates and not on characterized SS\
  and FF views. The explanations of the gaps were written from the paths of the run named here, and a later\
  run checks only that each gap over $gap_limit ps still has one."

set file [open $out.new w]
puts -nonewline $file [join $document \n]
close $file
file rename -force $out.new $out
puts "clock document written to $out"
