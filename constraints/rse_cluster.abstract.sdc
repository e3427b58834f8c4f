# functional constraints for the cluster's timing views
set ::timing_model 1

source constraints/rse_cluster.func.sdc
