# Functional constraints with the core clock at another period: awk -v period=NS -f scripts/period_sdc.awk SDC
# clk takes the period and axi_clk twice it. Each clock's create_clock line must stand once, with its period as
# the first option after the name, or the bench would run at one period while the analysis takes another: the
# script then fails, and its output must be thrown away.
/^create_clock/ { all++ }
/^create_clock -name clk / { clk++; if ($4 != "-period" || $5 !~ /^[0-9.]+$/) bad++; $5 = period }
/^create_clock -name axi_clk / { axi++; if ($4 != "-period" || $5 !~ /^[0-9.]+$/) bad++; $5 = 2 * period }
{ print }
END {
  if (period !~ /^[0-9.]+$/ || period <= 0) {
    printf "period_sdc: FAIL, the period '%s' is no time\n", period > "/dev/stderr"; exit 1
  }
  if (all != 2 || clk != 1 || axi != 1 || bad) {
    printf "period_sdc: FAIL, %s: %d create_clock lines, %d of clk and %d of axi_clk, %d without -period first;" \
      " each clock needs one line 'create_clock -name NAME -period NS'\n", FILENAME, all, clk, axi, bad > "/dev/stderr"
    exit 1
  }
}
