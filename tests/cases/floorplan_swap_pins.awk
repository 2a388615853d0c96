# A placed DEF with the pins of egr_data[8] and egr_data[9] swapped. The file is read twice.
FNR == NR {
  if ($1 == "-") { pin = $2 }
  if ($1 == "+" && ($2 == "PLACED" || $2 == "FIXED") && (pin == "egr_data[8]" || pin == "egr_data[9]")) { place[pin] = $0 }
  next
}
{
  if ($1 == "-") { pin = $2 }
  if ($1 == "+" && ($2 == "PLACED" || $2 == "FIXED") && pin == "egr_data[8]") { print place["egr_data[9]"]; next }
  if ($1 == "+" && ($2 == "PLACED" || $2 == "FIXED") && pin == "egr_data[9]") { print place["egr_data[8]"]; next }
  print
}
