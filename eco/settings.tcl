set setup_guard 25                     ;# ps of setup slack at SS that an endpoint may fall to
set hold_guard 10                      ;# ps of hold slack at FF that an endpoint may fall to
