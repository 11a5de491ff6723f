# Via cut resistance

# Give the via cuts the platform's resistance, in ohms a cut
# The technology LEF has none, so extraction left every via at zero ohms, and the clock trunk's
# stacked vias ran about 15 ps faster than in sign-off's extraction, which sets these values.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
