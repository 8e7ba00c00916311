format_clear
format_reset
