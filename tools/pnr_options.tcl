# Options and commands of laypnr's own that steps of the layout flow take

# The scan enable stands under case analysis in every mode, and laypnr's
# repair leaves such nets alone unless told, which left 19 pins of its tree
# over the slew limit after routing.
dict set tool_options repair_design {-case_ports}

# Congestion after placement: laypnr's trial global route of a copy of the
# design, with its report; returns 1 when the copy routes
proc congestion_trial {report} {
  return [check_routability -report_file $report]
}
