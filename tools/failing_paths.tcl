# Split of each failing end's path into clock skew, setup, launch, logic and wire
# laypnr's own report, sourced by flow/endpoint_slack.tcl with the bound in $bound and the file in $parts.
report_failing_paths -format tsv -bits -slack_max $bound -file $parts
