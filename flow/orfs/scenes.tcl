# ------------------------------------------------------------------
# scenes.tcl  one scene and mode per corner
# ------------------------------------------------------------------
# OpenSTA keeps one set of generated-clock source paths for each mode.
# With several corners in one mode (define_corners), a divided clock takes
# the slow corner's latency up to its divider at the fast corner too, so
# each corner gets a scene with a mode of its own, reading the same
# constraints. Liberty is read before the design, every constraint of a
# mode before its scene is defined (later ones do not reach it), and the
# parasitic layer settings after the scenes, since the estimator sizes its
# tables by scene.
proc read_scenes { corners libraries } {
  foreach corner $corners {
    foreach path [dict get $libraries $corner] {
      read_liberty $path
    }
  }
}

# constraints: {corner {sdc files}}
proc define_scenes { corners libraries constraints } {
  foreach corner $corners {
    foreach path [dict get $constraints $corner] {
      read_sdc -mode $corner $path
    }
  }
  foreach corner $corners {
    define_scene $corner -mode $corner -liberty [dict get $libraries $corner]
  }
}
