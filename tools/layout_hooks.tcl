# laypnr settings, sourced by every layout step after its constraints

set_effort normal
