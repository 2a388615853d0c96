# Chain list of the flow with the stated length of chain 5 one flop too long.
/^chain 5 / {
  $NF = $NF + 1
}
{ print }
