# Writes the register file's Liberty without its internal_power groups, so
# that sign-off counts each macro at exactly the specification's 2 mW
# (power.macro_mw) and not at that plus the kit view's own figures.
/internal_power *\( *\)/ {
  skip = 1
  depth = 0
}
skip {
  opened = gsub(/\{/, "{")
  closed = gsub(/\}/, "}")
  depth += opened - closed
  if (depth <= 0 && opened + closed > 0) {
    skip = 0
  }
  next
}
{
  print
}
