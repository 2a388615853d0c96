# Abstract of the block with the tdo and VSS pins taken out.
/^  PIN (tdo|VSS)$/ { skip = 1 }
!skip { print }
/^  END (tdo|VSS)$/ { skip = 0 }
