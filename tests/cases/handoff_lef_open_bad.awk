# Abstract of the block with faults: fault=open adds an M2 obstruction of 1 x 1 um and an M3 shape of
# the pin tdo at the north-east corner of the die, inside the open region, and fault=closed drops the
# M7 obstruction. The expected misses are written to the file named by expect.
$1 == "SIZE" { width = $2; height = $4 }
$1 == "PIN" { pin = $2 }
$1 == "OBS" { in_obs = 1; pin = "" }
in_obs && $1 == "LAYER" { layer = $2 }
fault == "closed" && in_obs && layer == "M7" && $1 == "RECT" {
  print "MISS closed: M7 is open" > expect
  next
}
{ print }
fault == "open" && in_obs && $1 == "LAYER" && $2 == "M2" {
  printf "     RECT  %.3f %.3f %.3f %.3f ;\n", width - 2, height - 2, width - 1, height - 1
  printf "MISS open: M2 OBS (%.3f %.3f %.3f %.3f) um overlaps the open region\n", width - 2, height - 2, width - 1, height - 1 > expect
}
fault == "open" && pin == "tdo" && $1 == "RECT" && !moved {
  print "      LAYER M3 ;"
  printf "        RECT  %.3f %.3f %.3f %.3f ;\n", width - 4, height - 4, width - 3.5, height - 3.5
  printf "MISS open: pin tdo on M3 (%.3f %.3f %.3f %.3f) um lies in the open region\n", width - 4, height - 4, width - 3.5, height - 3.5 > expect
  moved = 1
}
