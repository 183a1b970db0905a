# ------------------------------------------------------------------------
# congestion_reports.tcl
# Stale congestion reports removed before global routing
# ------------------------------------------------------------------------

# The router writes a congestion report only for a route that ends with
# overflow, so a report left from an earlier run would read as a new one.
file delete {*}[glob -nocomplain [file join $::env(REPORTS_DIR) congestion*.rpt]]
