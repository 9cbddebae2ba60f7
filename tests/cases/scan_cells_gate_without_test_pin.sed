# The clock gates ignore their test pin, so test mode no longer opens them.
s/enable_latched = ENA | SE;/enable_latched = ENA;/
