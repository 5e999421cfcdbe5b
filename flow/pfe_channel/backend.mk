# Memory clock pins lead the mean flop arrival by 0.5 ns, in favour of the read path.
CLOCK_LEADS_pfe_channel = */u_macro/A_CLK 0.5 */u_macro/B_CLK 0.5
