# the chain list claims one flop fewer on chain 3
$1 == "chain" && $2 == 3 { $4 = $4 - 1 }
{ print }
