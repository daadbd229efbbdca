# Options of laypnr's own that the flow's OpenROAD scripts take through hooks

# The tree builder spends skew on timing unless -max_skew bounds it.
proc hook_cts_options {} {
  return [list -max_skew $::clock_max_skew]
}
