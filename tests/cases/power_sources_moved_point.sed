/^# Feed points under the bumps/,/^# End of generated feed points/s/\["M9", 28.680, 21.600\]/["M9", 28.680, 23.600]/
