# Cut resistances of the sign-off extraction, ohms a cut

# The kit's technology LEF and extraction rules give no cut resistance, and the database holds 0 for every cut.
# V1 to V8 are the platform's set_layer_rc values (given there in kohm). The platform sets none for V9, which
# the sign-off extraction gives the value of V8, and V0 keeps the database's 0.
set signoff_cuts [dict create \
  V0 0.0 \
  V1 17.2 V2 17.2 V3 17.2 \
  V4 11.8 V5 11.8 \
  V6 8.2 V7 8.2 \
  V8 6.3 V9 6.3]
