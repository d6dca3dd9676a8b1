# ----------------------------------------------------------------------------
# session.tcl  Libraries and constraints of a layout session
# ----------------------------------------------------------------------------

source flow/settings.tcl

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# One corner (SS, TT or FF) is read plain. Pairs of a name and a corner
# (slow SS fast FF) define the named corners and read each one's Liberty
# into it. With no corner only the physical views are read.
proc read_libraries {args} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  if {[llength $args] == 1} {
    foreach lib $::corner_libs([lindex $args 0]) {
      read_liberty $lib
    }
  } elseif {[llength $args] > 1} {
    define_corners {*}[dict keys $args]
    dict for {name corner} $args {
      foreach lib $::corner_libs($corner) {
        read_liberty -corner $name $lib
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints on extracted parasitics
# ----------------------------------------------------------------------------

# The parasitics are read before and after the constraints. The port budgets
# count from the registers' mean clock arrival, which is computed as the
# constraints are read, and the output loads are timed wrongly until the
# second read. The views leave the hook out (-no_hook).
proc read_signoff_constraints {sdc spef args} {
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  if {"-no_hook" ni $args} {
    run_hook constraints
  }
  read_spef $spef
}
