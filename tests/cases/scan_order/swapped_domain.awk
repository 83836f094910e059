# chain 7 is listed on ring_clk, while its flops are clocked by clk
$1 == "chain" && $2 == 7 { $3 = "ring_clk" }
{ print }
