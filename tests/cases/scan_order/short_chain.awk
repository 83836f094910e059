# the chain list claims one flop fewer on chain 3 than the layout holds
$1 == "chain" && $2 == 3 { $4 = $4 - 1 }
{ print }
