# moves the first rectangle of the named pin up by 8 nm
$1 == "PIN" && $2 == pin { inside = 1 }
inside && $1 == "RECT" && !moved { $3 = sprintf("%.3f", $3 + 0.008); $5 = sprintf("%.3f", $5 + 0.008); moved = 1 }
$1 == "END" && $2 == pin { inside = 0 }
{ print }
END { exit !moved }
