# A detailed route loads the whole block, so it waits for the memory it needs on a shared machine.
set needed [expr { $::env(ECO_ROUTE_MEMORY_GB) * 1024 * 1024 }]
while { 1 } {
  regexp {MemAvailable:\s+(\d+)} [exec cat /proc/meminfo] -> available
  if { $available >= $needed } {
    break
  }
  utl::info FLW 42 "[expr { $available / 1048576 }] GB available, waiting for $::env(ECO_ROUTE_MEMORY_GB)"
  after 60000
}
